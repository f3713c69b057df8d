# ==============================================================================
# check_handoff.tcl   Views of one hand-off revision
# ==============================================================================
# Run with sta. Environment: HANDOFF_DIR (the revision's folder),
# HANDOFF_LINK_LIBS (Liberty to link its netlist) and HANDOFF_CAP_SCALE
# (corner and capacitance scale pairs).

set folder   $::env(HANDOFF_DIR)
set corners  {slow typ fast}
set modes    {func shift}
set failures 0

proc fail {message} {
  puts "HANDOFF FAIL  $message"
  incr ::failures
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# ------------------------------------------------------------------------------
# Every view present
# ------------------------------------------------------------------------------
# The func models keep the names of release 1.0, and the shift models carry
# the mode in file and library name.
set models {func overlay_engine shift overlay_engine_shift}

set views {overlay_engine.gds overlay_engine.v overlay_engine.lef}
foreach corner $corners {
  lappend views overlay_engine_$corner.spef
}
foreach mode $modes {
  lappend views overlay_engine_$mode.sdc
  foreach corner $corners {
    lappend views [dict get $models $mode]_$corner.lib
  }
}

set present {}
foreach view $views {
  set path [file join $folder $view]
  if {![file exists $path]} {
    fail "$view is missing"
  } elseif {[file size $path] == 0} {
    fail "$view is empty"
  } else {
    lappend present $view
    puts [format "view  %-30s %12d bytes" $view [file size $path]]
  }
}

# ------------------------------------------------------------------------------
# LEF abstract
# ------------------------------------------------------------------------------
if {"overlay_engine.lef" in $present} {
  set lef [read_text [file join $folder overlay_engine.lef]]
  set pins [regexp -all -line {^\s*PIN\s+\S+} $lef]
  if {![regexp {MACRO overlay_engine\s} $lef]} {
    fail "overlay_engine.lef has no macro overlay_engine"
  }
  foreach {net use} {VDD POWER VSS GROUND} {
    if {![regexp "PIN $net\\s+DIRECTION INOUT ;\\s+USE $use ;" $lef]} {
      fail "overlay_engine.lef has no $use pin $net"
    }
  }
  if {![regexp {\sOBS\s} $lef]} {
    fail "overlay_engine.lef has no obstructions"
  }
  puts "lef   $pins pins"
}

# ------------------------------------------------------------------------------
# Liberty of each mode and corner
# ------------------------------------------------------------------------------
# Voltage and temperature of the kit's libraries at each corner. A view
# written with the slow corner loaded too carries the slow corner's
# conditions and clock-to-output, so both the clock tree's delay and the
# clock-to-output of the mode's own output must fall from slow to fast.
set conditions {slow {1.08 125} typ {1.2 25} fast {1.32 -40}}
set mode_output {func res_tvalid shift scan_out[0]}
set delays {}
set reset_setup {}

# Chains 0 to 6 shift on core_clk and chain 7 on cfg_clk.
set chain_clocks {}
for {set chain 0} {$chain < 8} {incr chain} {
  dict set chain_clocks $chain [expr {$chain < 7 ? "core_clk" : "cfg_clk"}]
}

proc pin_group {text pin} {
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    return ""
  }
  set next [string first "pin(" $text [expr {$start + 1}]]
  return [string range $text $start [expr {$next < 0 ? "end" : $next}]]
}

proc pin_arcs {text pin} {
  set arcs {}
  foreach {match related type} [regexp -all -inline \
      {related_pin\s*:\s*"([^"]+)";\s*timing_type\s*:\s*(\w+);} [pin_group $text $pin]] {
    lappend arcs "$related $type"
  }
  return $arcs
}

foreach mode $modes {
  foreach corner $corners {
    set library [dict get $models $mode]_$corner
    set view $library.lib
    if {$view ni $present} continue
    set text [read_text [file join $folder $view]]
    lassign [dict get $conditions $corner] voltage temperature
    if {![regexp -line "^library \\($library\\)" $text]} {
      fail "$view is not the library $library"
    }
    if {![regexp {cell \("overlay_engine"\)} $text]} {
      fail "$view has no cell overlay_engine"
    }
    if {![regexp -line {nom_voltage\s*:\s*(\S+);} $text -> found_voltage] || $found_voltage != $voltage} {
      fail "$view: nominal voltage [expr {[info exists found_voltage] ? $found_voltage : {none}}], expected $voltage"
    }
    if {![regexp -line {nom_temperature\s*:\s*(\S+);} $text -> found_temperature] || $found_temperature != $temperature} {
      fail "$view: nominal temperature [expr {[info exists found_temperature] ? $found_temperature : {none}}], expected $temperature"
    }
    unset -nocomplain found_voltage found_temperature

    # Scan ports on their chain's clock
    set scan_faults 0
    dict for {chain clock} $chain_clocks {
      set arcs [pin_arcs $text scan_in\[$chain\]]
      foreach type {setup_rising hold_rising} {
        if {"$clock $type" ni $arcs} {
          fail "$view has no $type arc from $clock on scan_in\[$chain\]"
          incr scan_faults
        }
      }
      if {"$clock rising_edge" ni [pin_arcs $text scan_out\[$chain\]]} {
        fail "$view has no clock-to-output arc from $clock on scan_out\[$chain\]"
        incr scan_faults
      }
    }

    # Clock trees and clock-to-output
    set tree_pattern   {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"}
    set output_pattern {rising_edge;\s*cell_rise\(\w+\)\s*\{\s*index_1\([^)]*\);\s*values\("([0-9.]+)}
    set output [dict get $mode_output $mode]
    foreach clock {core_clk cfg_clk} {
      if {![regexp $tree_pattern [pin_group $text $clock] -> tree($clock)]} {
        fail "$view has no clock tree delay on $clock"
      }
    }
    if {![regexp $output_pattern [pin_group $text $output] -> output_delay]} {
      fail "$view has no clock-to-output arc on $output"
    } elseif {[info exists tree(core_clk)]} {
      dict set delays $mode $corner [list $tree(core_clk) $output_delay]
    }

    # Reset recovery, which test_mode moves
    set setup_pattern {setup_rising;\s*rise_constraint\(scalar\)\s*\{\s*values\("([-0-9.]+)"}
    foreach reset {core_rst_n cfg_rst_n} {
      if {![regexp $setup_pattern [pin_group $text $reset] -> setup]} {
        fail "$view has no setup arc on $reset"
      } else {
        dict set reset_setup $mode $corner $reset $setup
      }
    }

    if {[info exists tree(core_clk)] && [info exists tree(cfg_clk)] && [info exists output_delay]} {
      puts [format "lib   %-30s %4s V %4s C, trees %.3f / %.3f ns, %s clock-to-output %.3f ns, %d of 24 scan arcs" \
              $view $voltage $temperature $tree(core_clk) $tree(cfg_clk) $output $output_delay [expr {24 - $scan_faults}]]
    }
    unset -nocomplain tree output_delay
  }
}

foreach mode $modes {
  if {![dict exists $delays $mode] || [dict size [dict get $delays $mode]] != 3} continue
  set output [dict get $mode_output $mode]
  foreach index {0 1} name [list "core_clk tree delay" "$output clock-to-output"] {
    set slow [lindex [dict get $delays $mode slow] $index]
    set typ  [lindex [dict get $delays $mode typ] $index]
    set fast [lindex [dict get $delays $mode fast] $index]
    if {!($slow > $typ && $typ > $fast)} {
      fail "$name does not fall from slow to fast in the $mode views: $slow, $typ, $fast ns"
    }
  }
}

# With test_mode high the resets bypass their synchronizers and reach every
# register's reset pin, so the recovery arc of a shift view must exceed the
# func view's. An equal or smaller arc means a view written with func
# constraints.
foreach corner $corners {
  foreach reset {core_rst_n cfg_rst_n} {
    if {![dict exists $reset_setup func $corner $reset] || ![dict exists $reset_setup shift $corner $reset]} continue
    set func  [dict get $reset_setup func $corner $reset]
    set shift [dict get $reset_setup shift $corner $reset]
    if {$shift <= $func} {
      fail "[dict get $models shift]_$corner.lib: $reset setup $shift ns is not above the func view's $func ns"
    } else {
      puts [format "mode  %-5s %-10s setup %7.3f ns in shift, %7.3f ns in func" $corner $reset $shift $func]
    }
  }
}

# ------------------------------------------------------------------------------
# SPEF of each RC corner
# ------------------------------------------------------------------------------
foreach {corner scale} $::env(HANDOFF_CAP_SCALE) {
  set view overlay_engine_$corner.spef
  if {$view ni $present} continue
  set channel [open [file join $folder $view]]
  set header [read $channel 2000]
  close $channel
  if {![regexp -line {^\*DESIGN "overlay_engine"} $header]} {
    fail "$view is not a SPEF of overlay_engine"
  }
  if {![regexp -line {^\*C_UNIT\s+(\S+)\s+PF\s*$} $header -> unit] || abs($unit - $scale) > 1e-9} {
    fail "$view: capacitance unit [expr {[info exists unit] ? $unit : {none}}] PF, expected $scale"
  } else {
    puts "spef  $view: *C_UNIT $unit PF"
  }
  unset -nocomplain unit
}

# ------------------------------------------------------------------------------
# SDC of each mode stands alone
# ------------------------------------------------------------------------------
# Each file is evaluated in an interpreter that knows only SDC commands. A
# source, a variable, an expression or any other Tcl then fails.
set sdc_commands {
  current_design create_clock create_generated_clock set_clock_uncertainty
  set_clock_latency set_clock_transition set_propagated_clock set_clock_groups
  set_clock_sense set_sense set_input_delay set_output_delay set_load set_drive
  set_driving_cell set_input_transition set_max_capacitance set_max_transition
  set_max_fanout set_fanout_load set_case_analysis set_timing_derate
  set_max_delay set_min_delay set_false_path set_multicycle_path
  set_disable_timing set_data_check set_logic_zero set_logic_one
  set_operating_conditions set_wire_load_model set_wire_load_mode set_units
  get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
  all_inputs all_outputs all_clocks all_registers list
}

proc sdc_stub {args} {
  return $args
}

set sdc_views {}
foreach mode $modes {
  set view overlay_engine_$mode.sdc
  if {$view ni $present} continue
  set text [read_text [file join $folder $view]]
  set sources [regexp -all -line -inline {(?:^|[;\[])\s*source\M.*$} $text]
  if {[llength $sources]} {
    fail "$view sources another file: [string trim [lindex $sources 0]]"
    continue
  }
  set checker [interp create -safe]
  foreach command [$checker eval {info commands}] {
    $checker hide $command
  }
  foreach command $sdc_commands {
    $checker alias $command sdc_stub
  }
  if {[catch {$checker eval $text} message]} {
    fail "$view holds Tcl beyond SDC: $message"
  } else {
    lappend sdc_views $view
  }
  interp delete $checker
}

# ------------------------------------------------------------------------------
# SDC names resolve on the hand-off netlist
# ------------------------------------------------------------------------------
# A name that matches nothing is only a warning in OpenSTA, so the warnings
# are collected while each SDC is read.
set unmatched_name_messages {349 351 353 354 355 356 357 359 361 363 366}

if {"overlay_engine.v" in $present && [llength $sdc_views]} {
  foreach lib $::env(HANDOFF_LINK_LIBS) {
    read_liberty $lib
  }
  read_verilog [file join $folder overlay_engine.v]
  link_design overlay_engine

  rename ::sta::sta_warn ::sta::sta_warn_lenient
  proc ::sta::sta_warn {id message} {
    if {$id in $::unmatched_name_messages} {
      lappend ::unmatched_names $message
    }
    ::sta::sta_warn_lenient $id $message
  }
  foreach view $sdc_views {
    set ::unmatched_names {}
    if {[catch {read_sdc [file join $folder $view]} message]} {
      fail "$view does not read on the netlist: $message"
    } elseif {[llength $::unmatched_names]} {
      fail "$view names nothing in [llength $::unmatched_names] places: [lindex $::unmatched_names 0]"
    } else {
      puts "sdc   $view: no source, SDC commands only, every name found on overlay_engine.v"
    }
  }
}

if {$failures} {
  puts "HANDOFF FAIL: $failures faults in $folder"
  exit 1
}
puts "HANDOFF PASS: [llength $views] views in $folder"
