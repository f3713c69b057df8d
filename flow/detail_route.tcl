# ==============================================================================
# detail_route.tcl   Detailed route, repair on the routed wires, antennas
# ==============================================================================
source [file join [file dirname [info script]] stage.tcl]

set ::clock_tree_built 1
open_stage 5_1_global_route
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

if {![grt::have_routes]} {
  error "5_1_global_route.odb holds no global route"
}

# ------------------------------------------------------------------------------
# Extraction and reports
# ------------------------------------------------------------------------------
# One OpenRCX extraction, read at each corner with its capacitance scaled as
# EXTRACTION_CAP_SCALE gives (the block's RC corners).
define_process_corner -ext_model_index 0 X

proc extract_at_corners {name} {
  set spef [file join $::build_dir $name.spef]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach {corner scale} $::env(EXTRACTION_CAP_SCALE) {
    set scaled [file join $::build_dir $name.$corner.spef]
    set input  [open $spef]
    set output [open $scaled w]
    set units 0
    while {[gets $input line] >= 0} {
      if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $line -> value unit]} {
        set line "*C_UNIT [expr {$value * $scale}] $unit"
        incr units
      }
      puts $output $line
    }
    close $input
    close $output
    if {$units != 1} {
      error "$spef has $units *C_UNIT lines, expected one"
    }
    read_spef -corner $corner $scaled
  }
}

proc violations {file} {
  set channel [open $file]
  set count 0
  while {[gets $channel line] >= 0} {
    if {[string match *VIOLATED* $line]} { incr count }
  }
  close $channel
  return $count
}

# Slew, capacitance and fanout by corner, setup and hold. The fanout counts
# the antenna diodes, which signoff does not.
proc report_electrical {tag} {
  foreach corner {slow fast} {
    foreach check {max_slew max_capacitance max_fanout} {
      set file [report_file 5_2_${tag}_${check}_$corner.rpt]
      report_check_types -$check -violators -scenes $corner -digits 3 > $file
      puts [format "Electrical %-9s %-4s %-15s %4d violations" $tag $corner $check [violations $file]]
    }
  }
  puts "Timing $tag:"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
}

proc router_markers {} {
  set category [[ord::get_db_block] findMarkerCategory DRC]
  if {$category eq "NULL"} {
    return 0
  }
  return [$category getMarkerCount]
}

# ------------------------------------------------------------------------------
# Changes made by the repair
# ------------------------------------------------------------------------------
# Antenna diodes are not counted among a net's pins, so that a net whose
# diodes are put back reads as unchanged.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} continue
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName]]
  }
  return [lsort $pins]
}

# Each instance's master and location, and each net's pins.
proc record_state {} {
  global block before pins_before
  array unset before
  array unset pins_before
  foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins_before([$net getName]) [net_pins $net]
  }
}

# The diodes count as loads in the resizer's fanout, while signoff counts
# them as capacitance only: nets that the Liberty's fanout limit of 8 passes
# read up to 16 with their diodes, and buffering them before their loads
# stopped the resizer (ODB-1200). The diodes are taken off their nets for the
# repair.
proc take_off_diodes {} {
  global block
  set diodes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        lappend diodes [list $inst $iterm [[$iterm getNet] getName]]
        $iterm disconnect
      }
    }
  }
  puts "Antenna diodes taken off their nets: [llength $diodes]"
  return $diodes
}

# Where the repair left a net's pins as they were, its diodes go back on it;
# the others are removed with the net's wires, and the antenna rounds after
# the route add what the new wires need.
proc put_back_diodes {diodes} {
  global block pins_before
  set restored 0
  set removed 0
  foreach diode $diodes {
    lassign $diode inst iterm name
    set net [$block findNet $name]
    if {$net ne "NULL" && [info exists pins_before($name)] && $pins_before($name) eq [net_pins $net]} {
      $iterm connect $net
      incr restored
    } else {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "Antenna diodes: $restored back on their nets, $removed removed"
}

# Only new and resized cells move in legalization.
proc legalize_changes {} {
  global block before
  set locked {}
  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)]} {
      incr added
      continue
    }
    if {[lindex $before($name) 0] ne [[$inst getMaster] getName]} {
      incr resized
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "Repair: $added cells added, $resized resized"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# A net is routed again when its pins changed or one of its cells moved or
# took another master.
proc changed_nets {} {
  global block before pins_before
  set changed {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set redo [expr {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]}]
    if {!$redo} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lassign $before([$inst getName]) master location
        if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} {
          set redo 1
          break
        }
      }
    }
    if {$redo} {
      lappend changed $net
    }
  }
  return $changed
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
# Nothing is routed on TopMetal1 or TopMetal2.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set route_args [list -droute_end_iter      $::env(DETAIL_ROUTE_ITERATIONS) \
                     -output_drc           [report_file 5_2_route_drc.rpt] \
                     -drc_report_iter_step 5 \
                     -verbose 1]
detailed_route {*}$route_args

# ------------------------------------------------------------------------------
# Repair on the routed wires
# ------------------------------------------------------------------------------
# The wires are extracted and repaired in the session that routed them. A
# routed database read back from disk could not be routed again: the router
# misread the extended end points of the wires at the SRAM pins (DRT-1010 on
# 51 nets of the second pass), and with those nets' wires removed its first
# pass ended with 265,281 violations.
extract_at_corners 5_2_routed
report_electrical routed
set diodes [take_off_diodes]
record_state
est::set_parasitics_src detailed_routing
global_route -start_incremental

# The capacitance is read at the block's RC corners, so the margins are small.
repair_design -match_cell_footprint -slew_margin $::env(ROUTE_REPAIR_SLEW_MARGIN) \
  -cap_margin $::env(ROUTE_REPAIR_CAP_MARGIN)
repair_timing -setup -match_cell_footprint -setup_margin $::env(ROUTE_REPAIR_SETUP_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT)
repair_timing -hold -match_cell_footprint -hold_margin $::env(ROUTE_REPAIR_HOLD_MARGIN)

put_back_diodes $diodes
legalize_changes
set changed [changed_nets]
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Nets routed again after the repair: [llength $changed]"
global_route -end_incremental -congestion_report_file [report_file 5_2_congestion_repair.rpt]
detailed_route {*}$route_args

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
# Each round adds diodes where the routed wires still break a ratio and
# routes their nets again.
for {set round 1} {$round <= $::env(ANTENNA_ITERATIONS) && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
  detailed_route {*}$route_args
}
check_antennas -report_file [report_file 5_2_antennas.rpt]

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------
puts "Router violations: [router_markers]"
global_connect
save_stage 5_2_detail_route
