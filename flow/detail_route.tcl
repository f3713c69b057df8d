# ==============================================================================
# detail_route.tcl   Detailed route, repair on the routed wires, antennas
# ==============================================================================
source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] electrical.tcl]
source [file join [file dirname [info script]] macro_diodes.tcl]

# ------------------------------------------------------------------------------
# Session
# ------------------------------------------------------------------------------
# Each session makes at most one detailed route and saves the database, and
# make starts the next session until the stage is done (flow/backend.mk).
# A route that follows another one in the same session starts from a global
# route whose order of nets follows their memory addresses, which the first
# route's threads leave in another state on every run: two builds from
# identical databases parted there (runs/release_1_2.rst). In a new session
# the nets lie in memory in the order the database gives, as in the first
# route, which repeats.
set state_file [file join $::build_dir 5_2_state.tcl]
set ::step 0
set ::phase route
set ::antenna_round 1
set ::antenna_last 1000000
set ::pass 0
set ::routes {}
set ::strong_index 0
if {[file exists $state_file]} {
  source $state_file
}

set ::clock_tree_built 1
open_stage [expr {$::step ? "5_2_step_$::step" : "5_1_global_route"}]
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

if {$::step == 0 && ![grt::have_routes]} {
  error "5_1_global_route.odb holds no global route"
}

# The next step's database and state, after a route
proc save_step {phase} {
  incr ::step
  save_stage 5_2_step_$::step
  set channel [open $::state_file.part w]
  foreach name {step antenna_round antenna_last pass routes strong_index} {
    puts $channel [list set ::$name [set ::$name]]
  }
  puts $channel [list set ::phase $phase]
  close $channel
  file rename -force $::state_file.part $::state_file
  exit
}

# ------------------------------------------------------------------------------
# Extraction and reports
# ------------------------------------------------------------------------------
# Slew, capacitance and fanout by corner, setup and hold. The fanout counts
# the antenna diodes, which signoff does not. A report that holds as many rows
# as it was asked for may have left pins out, and the flow stops on it.
proc report_electrical {tag} {
  foreach corner {slow fast} {
    foreach check {max_slew max_capacitance max_fanout} {
      set file [report_file 5_2_${tag}_${check}_$corner.rpt]
      report_check_types -$check -max_count $::electrical_rows -scenes $corner -digits 4 > $file
      set count [violations $file]
      if {$check ne "max_fanout" && $count >= $::electrical_rows} {
        error "$file: $count pins over the limit fill the report of $::electrical_rows rows"
      }
      puts [format "Electrical %-9s %-4s %-15s %4d violations" $tag $corner $check $count]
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

# A guard diode (macro_diodes.tcl) goes back on the net that its pin is on.
# Each other diode goes back on the net that it was taken from, which keeps its name
# where the repair split it; the net's wires are routed again. A diode whose
# net is gone is an error, because removing a diode in this session left the
# antenna repair reading a freed instance (a crash in setDiodeLoc).
# A diode on a net that gained a strong driver goes on the buffer's output,
# the net that reaches the loads it guards: left on the driver's side, it
# kept the driver's wire as long as before (u_bank4.read_data[12] at 0.298 pF
# behind its strong driver in the first build of release 1.2).
set ::load_nets {}
proc put_back_diodes {diodes} {
  global block pins_before
  set unchanged 0
  set changed 0
  foreach diode $diodes {
    lassign $diode inst iterm name
    if {[dict exists $::load_nets $name]} {
      set name [dict get $::load_nets $name]
    }
    set net [guard_net $inst]
    if {$net ne "NULL"} {
      set name [$net getName]
    } else {
      set net [$block findNet $name]
    }
    if {$net eq "NULL"} {
      error "antenna diode [$inst getName] was on $name, which the repair removed"
    }
    $iterm connect $net
    if {[info exists pins_before($name)] && $pins_before($name) eq [net_pins $net]} {
      incr unchanged
    } else {
      incr changed
    }
  }
  puts "Antenna diodes back on their nets: $unchanged unchanged, $changed on changed nets"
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
# Repair rounds
# ------------------------------------------------------------------------------
# A name from a report as a pattern that matches it alone.
proc literal {name} {
  return [string map {[ \\[ ] \\] * \\* ? \\?} $name]
}

# Nets that drive a pin over its slew or capacitance limit, or within a
# margin of it in percent (one for slew, one for capacitance), at either
# corner, from the reports that report_electrical wrote under a tag. The
# margin covers the difference between this read, on the routed database
# before fill, and signoff's.
proc over_limit_nets {tag slew_margin cap_margin} {
  set nets [dict create]
  foreach corner {slow fast} {
    foreach {check margin} [list max_slew $slew_margin max_capacitance $cap_margin] {
      set file [report_file 5_2_${tag}_${check}_$corner.rpt]
      foreach name [rows_over $file $margin] {
        set pin [get_pins -quiet [literal $name]]
        if {[llength $pin] != 1} {
          error "the over-limit pin $name matches [llength $pin] pins"
        }
        dict set nets [get_full_name [get_nets -of_objects $pin]] 1
      }
    }
  }
  return [dict keys $nets]
}

# Pins within the resizer's margin of a slew or capacitance limit.
proc violations_left {tag} {
  set count 0
  foreach corner {slow fast} {
    foreach {check margin} [list max_slew $::env(ROUTE_REPAIR_SLEW_MARGIN) \
                                 max_capacitance $::env(ROUTE_REPAIR_CAP_MARGIN)] {
      incr count [llength [rows_over [report_file 5_2_${tag}_${check}_$corner.rpt] $margin]]
    }
  }
  return $count
}

# The resizer places its buffers along a Steiner tree, which crosses the
# SRAMs, while the wires of the bank nets go round them through the central
# gap: on the third pass u_bank6.memory_address[4] was 3.59 ns of slew after
# the resizer's round, its cells 186 um apart and its wire some 900 um. Such a
# net gets a strong buffer beside its driver, or its buffer is sized up.
set ::strong_buffer sg13g2_buf_8
proc strengthen {nets} {
  global block
  foreach name $nets {
    set net [get_nets [literal $name]]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "net $name has [llength $driver] drivers"
    }
    set inst [[sta::sta_to_db_pin $driver] getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      if {[regexp {_(\d+)$} $master -> drive] && $drive < 8} {
        $inst swapMaster [[ord::get_db] findMaster $::strong_buffer]
        puts "Strong driver: $name, [$inst getName] sized from $master"
      }
      continue
    }
    # The buffer is made by hand: insert_buffer stopped in the placer's
    # legality check (SIGFPE in pointOffMacro) on a routed database. Its
    # output net takes another name than the buffer, since a Verilog netlist
    # can't declare both under one name.
    set db_net [sta::sta_to_db_net $net]
    set index [incr ::strong_index]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::strong_buffer] strong_$index]
    set output [odb::dbNet_create $block strong_${index}_net]
    dict set ::load_nets [$db_net getName] [$output getName]
    foreach iterm [$db_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $output
      }
    }
    foreach bterm [$db_net getBTerms] {
      $bterm disconnect
      $bterm connect $output
    }
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $db_net
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $output
      }
    }
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    puts "Strong driver: $name, strong_$index beside [$inst getName] ($master)"
  }
}

# One round: the diodes come off, the edits are made (strong drivers on the
# listed nets, then the resizer's design rule repair), setup and hold are
# repaired, the new and resized cells are legalized, and the changed nets are
# routed again.
proc repair_round {kind {nets {}}} {
  global route_args
  set diodes [take_off_diodes]
  record_state
  est::set_parasitics_src detailed_routing
  global_route -start_incremental
  strengthen $nets
  # The resizer builds its trees from the global routes that this session
  # reads back from the stored guides, and on some nets they reach only part
  # of the pins: in the build of 727a604 repair_design stopped at once on
  # _03519_, a net of three pins within 7 um that no edit had touched
  # (RSZ-0074). The round then goes on with the strong drivers alone, which
  # take every net over a limit.
  if {$kind eq "first"} {
    if {[catch {repair_design -match_cell_footprint -slew_margin $::env(ROUTE_REPAIR_SLEW_MARGIN) \
                  -cap_margin $::env(ROUTE_REPAIR_CAP_MARGIN)} message]} {
      if {![string match *RSZ-0074* $message]} {
        error $message
      }
      puts "repair_design stopped on RSZ-0074, the round goes on without it"
    }
  }
  repair_timing -setup -match_cell_footprint -setup_margin $::env(ROUTE_REPAIR_SETUP_MARGIN) \
    -repair_tns $::env(TNS_END_PERCENT)
  repair_timing -hold -match_cell_footprint -hold_margin $::env(ROUTE_REPAIR_HOLD_MARGIN)
  put_back_diodes $diodes
  legalize_changes
  set changed [changed_nets]
  foreach name $::diode_nets {
    set net [$::block findNet $name]
    if {$net ne "NULL" && $net ni $changed} {
      lappend changed $net
    }
  }
  set ::diode_nets {}
  foreach net $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "Nets routed again after the $kind round: [llength $changed]"
  global_route -end_incremental -congestion_report_file [report_file 5_2_congestion_$kind.rpt]
  route
}

# Each antenna diode and the net that it is on
proc diodes {} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        dict set found [$inst getName] [[$iterm getNet] getName]
      }
    }
  }
  return $found
}

# Every route is counted and timed.
proc route {} {
  global route_args
  set start [clock seconds]
  detailed_route {*}$route_args
  lappend ::routes [expr {[clock seconds] - $start}]
  puts [format "Detailed route %d: %d s" [llength $::routes] [lindex $::routes end]]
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
if {$::phase eq "route"} {
  route
  save_step first
}

# ------------------------------------------------------------------------------
# First repair on the routed wires
# ------------------------------------------------------------------------------
# The wires are extracted in child sessions and repaired here. An extraction
# in the routing session rewrites the stored wires in place, and the router
# then stops on the diagonals it makes at the pin edges (DRT-1010 on 51 nets
# of the second pass, runs/eco_router.rst).
#
# One round takes all that the first route shows: antenna diodes on its
# wires, strong drivers on the nets within ROUTE_STRONG_MARGIN of a slew
# limit or ROUTE_STRONG_FIRST_CAP_MARGIN of a capacitance limit (backend.mk
# says why the second is wider),
# the resizer's repair and timing repair, all routed in one go. The global
# route's estimate reads some nets well under their routed value (2.4 times
# on u_bank6.memory_address[2] in release 1.1), so no margin there can spare
# this round, but it needs only one more route.
if {$::phase eq "first"} {
  extract_at_corners 5_2_routed
  report_electrical routed
  set over [over_limit_nets routed $::env(ROUTE_STRONG_MARGIN) $::env(ROUTE_STRONG_FIRST_CAP_MARGIN)]
  puts "Nets over a slew or capacitance limit, or near one: [llength $over] $over"

  # The nets that gain a diode here are routed again in the round, with
  # their diodes, since their wires don't reach them.
  set ::diode_nets {}
  set antenna_nets [check_antennas]
  if {$antenna_nets} {
    set known [diodes]
    repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
    dict for {diode net} [diodes] {
      if {![dict exists $known $diode] && $net ni $::diode_nets} {
        lappend ::diode_nets $net
      }
    }
    puts "Nets that gained a diode: [llength $::diode_nets]"
  }
  set setup [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
  set hold  [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack]
  puts [format "Routed: %d antenna nets, setup %.3f ns, hold %.3f ns" $antenna_nets $setup $hold]
  set ::phase antennas
  if {$antenna_nets || [llength $over] || [violations_left routed]
      || $setup < $::env(ROUTE_REPAIR_SETUP_MARGIN) || $hold < $::env(ROUTE_REPAIR_HOLD_MARGIN)} {
    repair_round first $over
    save_step antennas
  }
}

# ------------------------------------------------------------------------------
# Antennas, and the nets that their rounds push over a limit
# ------------------------------------------------------------------------------
# Each antenna round adds diodes where the routed wires still break a ratio
# and routes their nets again. Those new routes can take a net over a limit
# again (on the third pass u_bank5.read_data[16] came to 317 fF against
# 300 fF), so the wires are extracted once more after the rounds, and a net
# that is over, or within ROUTE_STRONG_MARGIN of a limit, gets a strong
# driver and another set of rounds, ROUTE_STRONG_PASSES times at most.
if {$::phase eq "antennas"} {
  # The rounds stop when one leaves as many nets as the round before, since
  # a net whose diodes can't reach it keeps its fault through every round.
  set ::diode_nets {}
  set antenna_nets [check_antennas]
  if {$::antenna_round <= $::env(ANTENNA_ITERATIONS) && $antenna_nets
      && $antenna_nets < $::antenna_last} {
    set ::antenna_last $antenna_nets
    repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
    route
    incr ::antenna_round
    save_step antennas
  }
  extract_at_corners 5_2_antennas_$::pass
  report_electrical antennas_$::pass
  set over [over_limit_nets antennas_$::pass $::env(ROUTE_STRONG_MARGIN) $::env(ROUTE_STRONG_MARGIN)]
  puts "Nets over a slew or capacitance limit after the antenna rounds: [llength $over] $over"
  if {[llength $over] && [incr ::pass] <= $::env(ROUTE_STRONG_PASSES)} {
    set ::antenna_round 1
    set ::antenna_last 1000000
    repair_round strong $over
    save_step antennas
  }
}

# A net that the rounds leave over a ratio stays so: on the third pass one net
# (u_bank0.write_data[11], ratio 353 on Metal2 at a scan input) kept its
# fault through five rounds and through two routes from its guide, since its
# diodes were joined above Metal2.
check_antennas -report_file [report_file 5_2_antennas.rpt]

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------
puts "Router violations: [router_markers]"
puts "Detailed routes: [llength $::routes], [expr [join $::routes +]] s ([join $::routes {, }] s)"
global_connect
save_stage 5_2_detail_route
