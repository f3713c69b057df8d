# ==============================================================================
# two_corners.tcl   Fast timing model written with the slow corner loaded
# ==============================================================================
define_corners slow fast
dict for {corner libs} $::env(HANDOFF_LIBS) {
  if {$corner ni {slow fast}} continue
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}

read_db $::env(HANDOFF_DB)
read_spef -corner slow [file join $::env(HANDOFF_DIR) overlay_engine_slow.spef]
read_spef -corner fast [file join $::env(HANDOFF_DIR) overlay_engine_fast.spef]
read_sdc $::env(SDC_FILE)

write_timing_model -scene fast -library_name overlay_engine_fast -cell_name overlay_engine \
  $::env(HANDOFF_OUT)
