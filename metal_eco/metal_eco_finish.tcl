# ==============================================================================
# metal_eco_finish.tcl   Antennas and views of the DROPS metal ECO
# ==============================================================================
set here [file dirname [info script]]
source [file join $here .. flow stage.tcl]
source [file join $here .. flow electrical.tcl]
source [file join $here .. eco common.tcl]
source [file join $here .. eco clock_wires.tcl]

set ::clock_tree_built 1
read_corners
read_db [file join $::build_dir metal_eco_routed.odb]
read_flow_constraints
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source [file join $::build_dir metal_eco_state.tcl]

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
# No diode may be added, and a jumper that repair_antennas inserts lifts the
# wire to the layer above, which the change must leave as it is. This session
# therefore routes nothing: a violation on the routed change fails the stage
# (design review, G7).
set antenna_nets [check_antennas -report_file [report_file eco_antennas.rpt]]
puts "Antenna nets: $antenna_nets, router violations: [router_markers]"

# ------------------------------------------------------------------------------
# Changes against the start
# ------------------------------------------------------------------------------
# Every instance of the start, fill, ties and taps included, must stand with
# its master and place, and none may be added.
set changed {}
foreach name [array names start_state] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || $start_state($name) ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend changed $name
  }
}
set added [expr {[llength [$block getInsts]] - [array size start_state] + [llength $changed]}]

# Layers that the changed nets' wires draw on
set layers [dict create]
foreach name $changed_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  lassign [wire_paths [$net getWire]] segments vias
  foreach segment $segments {
    dict incr layers [[lindex $segment 0] getName]
  }
  foreach via $vias {
    set object [lindex $via 0]
    dict incr layers "vias [[$object getBottomLayer] getName]-[[$object getTopLayer] getName]"
  }
}

set report [open [report_file eco_changes.rpt] w]
puts $report [format "%-34s %8d" "start instances" [array size start_state]]
puts $report [format "%-34s %8d" "instances added" $added]
puts $report [format "%-34s %8d" "instances changed, moved or gone" [llength $changed]]
puts $report [format "%-34s %8d" "spare gates used" [llength $used_spares]]
puts $report [format "%-34s %8d" "nets routed again" [llength $changed_nets]]
dict for {layer count} $layers {
  puts $report [format "shapes on %-24s %8d" $layer $count]
}
puts $report [format "%-34s %8d" "router violations" [router_markers]]
puts $report [format "%-34s %8d" "antenna nets" $antenna_nets]
puts $report ""
puts $report "spare gates: [join $used_spares { }]"
close $report
set channel [open [report_file eco_changes.rpt]]
puts [read $channel]
close $channel

write_final_views

if {[llength $changed] || $added} {
  error "instances changed: [join [lrange $changed 0 19] {, }]; added: $added"
}
if {$antenna_nets || [router_markers]} {
  error "$antenna_nets antenna nets and [router_markers] router violations remain"
}
if {$faults} {
  error "$faults pins or paths of the routed change fail: see the metal_routed and metal_eco reports"
}
