# ==============================================================================
# no_cfg_clk.tcl   Shift timing model without the clock of chain 7
# ==============================================================================
foreach lib [dict get $::env(HANDOFF_LIBS) slow] {
  read_liberty $lib
}

read_db $::env(HANDOFF_DB)
read_spef [file join $::env(HANDOFF_DIR) overlay_engine_slow.spef]
read_sdc $::env(SHIFT_SDC_FILE)
delete_clock [get_clocks cfg_clk]

write_timing_model -library_name overlay_engine_shift_slow -cell_name overlay_engine \
  $::env(HANDOFF_OUT)
