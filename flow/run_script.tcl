# ==============================================================================
# run_script.tcl   Runs a stage script read whole
# ==============================================================================
# openroad reads its command file one line at a time while it runs, so an
# edit saved during a stage changes the commands still to come (STA-0341 in
# one ECO trial). source reads the script whole before it runs.
if {[catch {source $::env(STAGE_SCRIPT)} message options]} {
  puts stderr "Error: [dict get $options -errorinfo]"
  exit 1
}
