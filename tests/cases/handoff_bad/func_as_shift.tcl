# ==============================================================================
# func_as_shift.tcl   Shift timing model written with func constraints
# ==============================================================================
foreach lib [dict get $::env(HANDOFF_LIBS) slow] {
  read_liberty $lib
}

read_db $::env(HANDOFF_DB)
read_spef [file join $::env(HANDOFF_DIR) overlay_engine_slow.spef]
read_sdc $::env(SDC_FILE)

write_timing_model -library_name overlay_engine_shift_slow -cell_name overlay_engine \
  $::env(HANDOFF_OUT)
