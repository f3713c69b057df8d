# ==============================================================================
# repair_route.tcl   The routed and repaired database read at the RC corners
# ==============================================================================
# The repair on the routed wires runs in detail_route.tcl. This stage gives a
# net that still breaks an antenna ratio one more round, reads the result at
# the block's RC corners and reports what is left over its limits. Its
# extraction runs after the database is saved, because extract_parasitics
# rewrites the stored wires (DRT-1010 in a later route, runs/eco_router.rst).
source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] electrical.tcl]

set ::clock_tree_built 1
open_stage 5_2_detail_route
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Last antenna round
# ------------------------------------------------------------------------------
# A net whose antenna fault survives the rounds of stage 5_2 gets one more
# round here, in a session of its own: on the first build of release 1.2
# u_bank0.write_data[7] (ratio 270 on Metal2 at a scan input) kept its fault
# through two rounds of stage 5_2 and lost it in one round of the ECO's
# session.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {[check_antennas]} {
  repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
  detailed_route -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) \
    -output_drc [report_file 5_3_route_drc.rpt] -verbose 1
}
check_antennas -report_file [report_file 5_3_antennas.rpt]
global_connect

# The database is saved before the extraction, which drops the router's
# patches.
save_stage 5_3_repair

# One OpenRCX extraction, read at the RC corners
define_process_corner -ext_model_index 0 X
set spef [file join $::build_dir 5_3_repair.spef]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef_at_corners $spef [file join $::build_dir 5_3_repair]

# Slew and capacitance by corner; the fanout is left to signoff, because the
# antenna diodes count in OpenSTA's.
foreach corner {slow fast} {
  foreach check {max_slew max_capacitance} {
    set file [report_file 5_3_${check}_$corner.rpt]
    report_check_types -$check -max_count $::electrical_rows -scenes $corner -digits 4 > $file
    set count [violations $file]
    puts [format "Electrical %-4s %-15s %4d violations" $corner $check $count]
  }
}
report_placed_timing 5_3_repair
