# ==============================================================================
# global_route.tcl   Global route, repair on its wires, antennas
# ==============================================================================
source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] macro_diodes.tcl]

set ::clock_tree_built 1
open_stage 4_cts
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Layers and capacity
# ------------------------------------------------------------------------------
# Signals and clocks stay on Metal2 to Metal5, because TopMetal1 carries the
# grid and TopMetal2 belongs to the top level.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
set congestion_report [report_file 5_1_congestion.rpt]
pin_access
global_route -congestion_report_file $congestion_report -congestion_iterations 50 -verbose

proc reroute_moved {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file [report_file 5_1_congestion_incremental.rpt]
}

# ------------------------------------------------------------------------------
# Repair on the routed wires
# ------------------------------------------------------------------------------
estimate_parasitics -global_routing
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

repair_design -match_cell_footprint -slew_margin $::env(GROUTE_SLEW_MARGIN) \
  -cap_margin $::env(GROUTE_CAP_MARGIN)
reroute_moved

estimate_parasitics -global_routing
repair_timing -setup -match_cell_footprint -setup_margin $::env(GROUTE_SETUP_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT)
repair_timing -hold -match_cell_footprint -hold_margin $::env(HOLD_SLACK_MARGIN)
reroute_moved

# ------------------------------------------------------------------------------
# Guard diodes at the SRAMs
# ------------------------------------------------------------------------------
# A diode beside each SRAM input and each gate that an SRAM output drives
# (macro_diodes.tcl says why). They come after the repair above, whose
# fanout would count them as loads, and before the antenna repair and the
# detailed route.
global_route -start_incremental
place_macro_guards
detailed_placement
global_route -end_incremental -congestion_report_file [report_file 5_1_congestion_guards.rpt]
report_guard_distances 10

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
# The SRAM's LEF gives antenna areas on its pins, so the checker sees the nets
# that cross its edge.
repair_antennas sg13g2_antennanp -iterations $::env(ANTENNA_ITERATIONS) \
  -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_placement -verbose
check_antennas -report_file [report_file 5_1_antennas.rpt]

# New buffers and diodes join the supply nets.
global_connect
estimate_parasitics -global_routing
report_placed_timing 5_1_global_route
save_stage 5_1_global_route

# ------------------------------------------------------------------------------
# Congestion map
# ------------------------------------------------------------------------------
gui::show "gui::set_display_controls {Nets/*} visible false
           gui::set_display_controls {Heat Maps/Routing Congestion} visible true
           save_image -width 1600 [file join $::build_dir 5_1_congestion.png]" false
