# ==============================================================================
# functional_eco_finish.tcl   Antennas, fill and views of base revision 1.1
# ==============================================================================
set here [file dirname [info script]]
source [file join $here .. flow stage.tcl]
source [file join $here .. flow electrical.tcl]
source [file join $here .. eco common.tcl]
source [file join $here .. eco clock_wires.tcl]

set ::clock_tree_built 1
read_corners
read_db [file join $::build_dir functional_eco_routed.odb]
read_flow_constraints
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source [file join $::build_dir functional_eco_state.tcl]

set block [ord::get_db_block]
set flop  [$block findInst $flop_name]
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
  }
}
routing_setup

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
set antenna_nets [antenna_rounds]

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
# Every fill cell of the start that no new cell overlaps is put back with its
# name and place. The rest of a taken-out fill cell's sites are filled anew
# (filler_placement reads kept fill as free space, so it can't do this).
set new_cells {}
foreach inst [$block getInsts] {
  if {![info exists start_state([$inst getName])]} {
    lappend new_cells $inst
  }
}
set fill_masters {}
foreach name $::env(FILL_MASTERS) {
  set master [[ord::get_db] findMaster $name]
  lappend fill_masters [list [$master getWidth] $master]
}
set fill_masters [lsort -integer -decreasing -index 0 $fill_masters]

set restored 0
set taken_out {}
set new_fill 0
foreach fill $fills {
  lassign $fill name master x y orient status
  set cell [[ord::get_db] findMaster $master]
  set x_max [expr {$x + [$cell getWidth]}]
  set y_max [expr {$y + [$cell getHeight]}]
  set covers {}
  foreach inst $new_cells {
    set box [$inst getBBox]
    if {$x < [$box xMax] && [$box xMin] < $x_max && $y < [$box yMax] && [$box yMin] < $y_max} {
      lappend covers [list [$box xMin] [$box xMax]]
    }
  }
  if {![llength $covers]} {
    set inst [odb::dbInst_create $block $cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr restored
    continue
  }
  lappend taken_out $name
  set free [list [list $x $x_max]]
  foreach cover $covers {
    lassign $cover low high
    set pieces {}
    foreach piece $free {
      lassign $piece start end
      if {$high <= $start || $low >= $end} {
        lappend pieces $piece
        continue
      }
      if {$low > $start} { lappend pieces [list $start $low] }
      if {$high < $end}  { lappend pieces [list $high $end] }
    }
    set free $pieces
  }
  foreach piece $free {
    lassign $piece start end
    foreach entry $fill_masters {
      lassign $entry width master_object
      while {$end - $start >= $width} {
        set inst [odb::dbInst_create $block $master_object ECO_FILL_[incr new_fill]]
        $inst setOrient $orient
        $inst setLocation $start $y
        $inst setPlacementStatus $status
        set start [expr {$start + $width}]
      }
    }
    if {$start != $end} {
      error "[um [expr {$end - $start}]] um left unfilled at ([um $start], [um $y])"
    }
  }
}
check_placement -verbose
global_connect
puts "Fill: $restored of [llength $fills] start fill cells kept, [llength $taken_out] taken out, $new_fill new"

# ------------------------------------------------------------------------------
# Changes against the start
# ------------------------------------------------------------------------------
set added [dict create]
set spare_added [dict create]
foreach inst $new_cells {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    dict incr spare_added [master_kind $master]
  } else {
    dict incr added [master_kind $master]
  }
}
set changed {}
foreach name [array names start_state] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  if {$start_state($name) ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend changed $name
  }
}
set logic_added [tcl::mathop::+ 0 {*}[dict values $added]]
set touched [expr {$logic_added + [llength $changed]}]

set report [open [report_file eco_changes.rpt] w]
puts $report [format "%-30s %8d" "start instances" $start_all]
puts $report [format "%-30s %8d" "start without fill" $start_cells]
puts $report ""
dict for {kind count} $added {
  puts $report [format "added   %-22s %8d" $kind $count]
}
dict for {kind count} $spare_added {
  puts $report [format "spare   %-22s %8d" $kind $count]
}
puts $report [format "%-30s %8d" "spare clusters" $cluster]
puts $report [format "%-30s %8d" "start fill taken out" [llength $taken_out]]
puts $report [format "%-30s %8d" "new fill cells" $new_fill]
puts $report [format "%-30s %8d" "start cells changed or moved" [llength $changed]]
puts $report ""
puts $report [format "%-30s %8d  %5.2f%% of %d" "touched, fill and spares apart" $touched \
                [expr {100.0 * $touched / $start_cells}] $start_cells]
puts $report [format "%-30s %8d  %5.2f%% of %d" "spare cells" [llength $spares] \
                [expr {100.0 * [llength $spares] / $start_cells}] $start_cells]
puts $report [format "%-30s %s (%d sinks before)" "clock sink" $leaf_name $leaf_sinks]
puts $report [format "%-30s %d, after %s" "scan chain" $scan_chain $scan_previous]
puts $report [format "%-30s %8d" "router violations" [router_markers]]
puts $report [format "%-30s %8d" "antenna nets" $antenna_nets]
close $report
set channel [open [report_file eco_changes.rpt]]
puts [read $channel]
close $channel
set channel [open [report_file fill_taken_out.txt] w]
puts $channel [join [lsort $taken_out] \n]
close $channel

if {[llength $changed]} {
  error "start cells changed or moved: [join [lrange $changed 0 19] {, }]"
}

# ------------------------------------------------------------------------------
# Scan chain report
# ------------------------------------------------------------------------------
set input  [open $::env(FUNCTIONAL_ECO_SCAN_REPORT)]
set output [open [report_file scan_chains.rpt] w]
set reading {}
while {[gets $input line] >= 0} {
  if {[regexp {^chain\s+clock\s+length} $line]} { set reading summary }
  if {[regexp {^chain\s+position\s+x_um} $line]} { set reading flops }
  if {$reading eq "summary" && [regexp {^(\d+)(\s+)(\S+)(\s+)(\d+)(.*)$} $line -> chain s1 clock s2 length rest]
      && $chain == $scan_chain} {
    set line [format "%-6d %-9s %7d%s" $chain $clock [expr {$length + 1}] $rest]
  } elseif {$reading eq "summary" && [regexp {^total(\s+)(\d+)(.*)$} $line -> space count rest]} {
    set line [format "%-6s %-9s %7d%s" total "" [expr {$count + 1}] $rest]
  } elseif {$reading eq "flops" && [regexp {^(\d+)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> chain position x y name]
            && $chain == $scan_chain} {
    if {$position > $scan_after} {
      set line [format "%-6d %8d %9.1f %9.1f  %s" $chain [expr {$position + 1}] $x $y $name]
    }
    if {$position == $scan_after} {
      puts $output $line
      lassign [center $flop] new_x new_y
      set line [format "%-6d %8d %9.1f %9.1f  %s" $chain [expr {$position + 1}] $new_x $new_y [$flop getName]]
    }
  }
  puts $output $line
}
close $input
close $output
puts "Scan chain report: [report_file scan_chains.rpt] (wire and hop figures are the start's)"

write_final_views
if {$faults} {
  error "$faults pins or paths of the routed change fail: see eco_routed reports"
}
