# ==============================================================================
# stage.tcl   Shared set-up of the flow's own stages
# ==============================================================================

set_thread_count $::env(NUM_CORES)

set ::build_dir $::env(FLOW_BUILD)
file mkdir [file join $::build_dir reports]

# ------------------------------------------------------------------------------
# Views and databases
# ------------------------------------------------------------------------------
proc read_corners {} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
  foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
}

proc open_stage {name} {
  read_corners
  read_db [file join $::build_dir $name.odb]
  read_flow_constraints
}

proc save_stage {name} {
  write_db [file join $::build_dir $name.odb]
}

proc report_file {name} {
  return [file join $::build_dir reports $name]
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# A name in the SDC that matches nothing is only a warning in OpenSTA. The
# flow collects those warnings while the SDC is read and then stops, because
# a constraint that lands on nothing leaves its paths untimed.
set ::unmatched_name_messages {349 351 353 354 355 356 357 359 361 363 366}

proc read_flow_constraints {} {
  set ::unmatched_names {}
  rename ::sta::sta_warn ::sta::sta_warn_lenient
  proc ::sta::sta_warn {id msg} {
    if {$id in $::unmatched_name_messages} {
      lappend ::unmatched_names $msg
    }
    ::sta::sta_warn_lenient $id $msg
  }
  set failed [catch {read_sdc $::env(SDC_FILE)} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_lenient ::sta::sta_warn
  if {$failed} {
    error $message
  }
  if {[llength $::unmatched_names]} {
    error "$::env(SDC_FILE) names nothing in [llength $::unmatched_names] places:\n  [join $::unmatched_names "\n  "]"
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# A pin on a net that only a tie cell drives.
proc tied {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} {
    return 0
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    return 0
  }
  return [string match sg13g2_tie* [get_property [get_cells -of_objects $drivers] ref_name]]
}

# OpenSTA lists an endpoint that only an unclocked input reaches as
# unconstrained even where set_max_delay times it, as on the reset
# synchronizers. Such an endpoint passes when a timed path ends on it. The
# reset ports carry no input delay for the same reason, so missing input
# delays are left to signoff's own check of the ports.
proc check_constraints {} {
  set faults {}
  if {![check_setup -verbose -multiple_clock -loops -generated_clocks -no_output_delay]} {
    lappend faults "check_setup found registers on several clocks, loops, bad generated clocks or outputs without a delay"
  }

  # A register whose clock pin is tied (a spare) is unclocked by design.
  sta::redirect_string_begin
  check_setup -verbose -no_clock
  set listing [sta::redirect_string_end]
  set unclocked {}
  foreach line [split $listing \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1 && [tied $pin]} continue
    lappend unclocked $name
  }
  if {[llength $unclocked]} {
    lappend faults "[llength $unclocked] unclocked registers:\n    [join [lrange $unclocked 0 19] "\n    "]"
  }
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set listing [sta::redirect_string_end]
  set unconstrained {}
  foreach line [split $listing \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set endpoint [get_pins -quiet $name]
    if {![llength $endpoint]} {
      set endpoint [get_ports -quiet $name]
    }
    if {![llength $endpoint] || ![llength [find_timing_paths -to $endpoint -path_delay max]]} {
      lappend unconstrained $name
    }
  }
  if {[llength $unconstrained]} {
    lappend faults "[llength $unconstrained] unconstrained endpoints:\n    [join [lrange $unconstrained 0 19] "\n    "]"
  }
  if {[llength $faults]} {
    error "constraints fail:\n  [join $faults "\n  "]"
  }
  puts "Constraints: every endpoint is timed"
}

# ------------------------------------------------------------------------------
# Placement checks
# ------------------------------------------------------------------------------
# Every macro is placed on the manufacturing grid, inside the core, and
# overlaps no other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set grid  [[[ord::get_db] getTech] getManufacturingGrid]
  set faults {}
  set placed {}
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    set name [$inst getName]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
      continue
    }
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name lies off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name reaches outside the core"
    }
    foreach {other other_box} $placed {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend placed $name $box
  }
  if {![llength $placed]} {
    lappend faults "the design has no macro"
  }
  if {[llength $faults]} {
    error "illegal macros:\n  [join $faults "\n  "]"
  }
  puts "Macros: [expr {[llength $placed] / 2}] placed, legal and apart"
}

proc check_pins_placed {} {
  set unplaced {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      lappend unplaced [$bterm getName]
    }
  }
  if {[llength $unplaced]} {
    error "unplaced pins: $unplaced"
  }
}

# ------------------------------------------------------------------------------
# Supply checks
# ------------------------------------------------------------------------------
# Every supply pin of every instance is on a supply net of its own kind, and
# the grid of each supply net reaches every instance on it. Before detailed
# placement only the fixed instances (the SRAMs) can be held to the grid.
proc check_supplies {{placed_cells 0}} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} continue
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend faults "$pin is unconnected"
      } elseif {[$net getSigType] ne $kind} {
        lappend faults "$pin ($kind) is on [$net getName] ([$net getSigType])"
      }
    }
  }
  foreach net {VDD VSS} {
    set scope [expr {$placed_cells ? {} : {-floorplanning}}]
    if {[catch {check_power_grid -net $net {*}$scope -error_file [report_file pdn_$net.rpt]} message]} {
      lappend faults "$net grid: $message"
    }
  }
  if {[llength $faults]} {
    error "[llength $faults] supply faults:\n  [join [lrange $faults 0 19] "\n  "]"
  }
  puts "Supplies: every supply pin is connected and reached by its grid"
}

# ------------------------------------------------------------------------------
# Timing reports
# ------------------------------------------------------------------------------
# Setup at the slow corner, with the SDC's derates and uncertainty and ideal
# clocks, by kind of path, and hold at the fast corner. A summary line per
# group goes to the log, the paths to the stage's report.
proc report_placed_timing {stage} {
  set path [report_file $stage.timing.rpt]
  set registers  [all_registers -data_pins]
  set sram_data  [get_pins -of_objects [get_cells -hierarchical *u_sram] -filter "direction == output"]
  set clock_pins [all_registers -clock_pins]

  set sram_inputs [get_pins -of_objects [get_cells -hierarchical *u_sram] -filter "direction == input"]
  set gate_enables [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name =~ sg13g2_*gcp*"] -filter "direction == input"]

  set groups [list \
    all         {} \
    pin_to_reg  [list -from [all_inputs] -to $registers] \
    reg_to_reg  [list -from $clock_pins -to $registers] \
    sram_read   [list -through $sram_data -to $registers] \
    reg_to_sram [list -to $sram_inputs] \
    clock_gate  [list -to $gate_enables] \
    reg_to_pin  [list -from $clock_pins -to [all_outputs]]]

  report_tns -digits 3 > $path
  report_wns -digits 3 >> $path
  report_worst_slack -max -digits 3 >> $path
  report_worst_slack -min -digits 3 >> $path
  puts "Timing $stage, slow corner setup:"
  puts [format "  %-11s %9s %6s  %-40s %s" group slack levels startpoint endpoint]
  foreach {group selection} $groups {
    set worst [find_timing_paths {*}$selection -path_delay max -corner slow -sort_by_slack \
                 -group_path_count 1]
    if {![llength $worst]} {
      puts [format "  %-11s %9s" $group none]
      continue
    }
    set worst  [lindex $worst 0]
    set levels 0
    foreach point [get_property $worst points] {
      set pin [get_property $point pin]
      if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} { incr levels }
    }
    puts [format "  %-11s %9.3f %6d  %-40s %s" $group [get_property $worst slack] $levels \
            [get_full_name [get_property $worst startpoint]] \
            [get_full_name [get_property $worst endpoint]]]
    report_checks {*}$selection -path_delay max -corner slow -group_path_count 3 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $path
  }
  report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 >> $path
  report_tns -digits 3
  report_wns -digits 3
  report_worst_slack -min -digits 3
  report_design_area
}
