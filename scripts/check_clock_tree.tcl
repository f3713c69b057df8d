# ==============================================================================
# check_clock_tree.tcl   Clock insertion delay, skew and slew by corner
# ==============================================================================

set clocks  {core_clk cfg_clk}
set corners {slow fast typical}

proc fail {message} {
  puts stderr "check_clock_tree: $message"
  exit 1
}

foreach name {CLOCK_TREE_DB CLOCK_TREE_LIMITS CLOCK_TREE_MODES PLATFORM_DIR
              SLOW_LIB_FILES FAST_LIB_FILES TYP_LIB_FILES} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}

# ------------------------------------------------------------------------------
# Child: one mode at one corner
# ------------------------------------------------------------------------------
# Each mode and corner is measured in a session of its own, with that corner's
# Liberty alone, because a session with several corners mixes their latencies
# on a generated clock.
proc passes_clock {inst} {
  set name [[$inst getMaster] getName]
  set cell [get_lib_cells -quiet */$name]
  if {$cell eq ""} {
    return 0
  }
  set cell [lindex $cell 0]
  return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter] ||
                [string match *lgcp* $name]}]
}

# An unused spare has a tie cell on every input pin and no load on any output,
# read from connections alone. An open input counts as used.
proc tie_master {master} {
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] ne "OUTPUT"} { return 0 }
    incr outputs
  }
  return [expr {$outputs > 0}]
}

proc unused {inst {except ""}} {
  set inputs  0
  set outputs 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      incr outputs
      if {$net eq "NULL"} continue
      if {[llength [$net getBTerms]]} { return 0 }
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} { return 0 }
      }
      continue
    }
    incr inputs
    if {[$mterm getName] eq $except} continue
    if {$net eq "NULL"} { return 0 }
    set tied 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [tie_master [[$other getInst] getMaster]]} { set tied 1 }
    }
    if {!$tied} { return 0 }
  }
  return [expr {$inputs > 0 && $outputs > 0}]
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc measure {mode_file corner} {
  global clocks
  set lib_files [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES typical TYP_LIB_FILES} $corner]
  foreach lib $::env($lib_files) {
    read_liberty $lib
  }
  read_db $::env(CLOCK_TREE_DB)

  # Port budgets in the SDC count from the built tree.
  set ::clock_tree_built 1
  read_sdc $mode_file
  source $::env(PLATFORM_DIR)/setRC.tcl
  set spef [file rootname $::env(CLOCK_TREE_DB)].spef
  if {[file exists $spef]} {
    read_spef $spef
    puts "PARASITICS extracted [file tail $spef]"
  } else {
    estimate_parasitics -placement
    puts "PARASITICS estimated from placement"
  }
  set_propagated_clock [all_clocks]

  # Sinks: every register clock pin and every macro clock pin
  set sinks [all_registers -clock_pins]
  foreach inst [get_cells -quiet * -filter "is_macro"] {
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
      if {[get_property [get_lib_pins -of_objects $pin] is_clock]} {
        lappend sinks $pin
      }
    }
  }

  foreach clock $clocks {
    if {![llength [get_clocks -quiet $clock]]} {
      puts "MISSING $clock"
      continue
    }
  }
  # An unused spare register is no sink of the tree and is counted apart. A
  # register with its clock alone off the ties and no load is reported idle.
  foreach pin $sinks {
    set pin_clocks [get_property $pin clocks]
    set iterm [sta::sta_to_db_pin $pin]
    set inst  [$iterm getInst]
    if {![llength $pin_clocks] && [unused $inst]} {
      puts "SPARE [[$inst getMaster] getName] [get_full_name $pin]"
      continue
    }
    if {[llength $pin_clocks] != 1} {
      puts "UNCLOCKED [get_full_name $pin] [llength $pin_clocks]"
      continue
    }
    set clock [get_name [lindex $pin_clocks 0]]
    if {![$inst isBlock] && [unused $inst [[$iterm getMTerm] getName]]} {
      puts "IDLE $clock [get_full_name $pin]"
    }
    # Every sink takes the rising edge, and the tree holds no inverter, so
    # the rising arrival is the latency of the edge at time 0.
    puts "SINK $clock [get_property $pin arrival_max_rise] [get_full_name $pin]"
    puts "SINK_SLEW $clock [get_property $pin slew_max_rise] [get_full_name $pin]"
  }

  # Clock-path slew limits of the mode, as the timer holds them
  set sdc_copy [file join [pwd] [pid].clock_tree.sdc]
  write_sdc $sdc_copy
  set stream [open $sdc_copy]
  set written [read $stream]
  close $stream
  file delete $sdc_copy
  foreach line [split $written \n] {
    if {[regexp {^set_max_transition\s+(?:-\S+\s+)*-clock_path\s+(?:-\S+\s+)*([0-9.eE+-]+)\s+\[get_clocks\s+\{?([^\]\}]+)\}?\]} \
           $line -> limit names]} {
      foreach name $names {
        puts "SLEW_LIMIT $name $limit"
      }
    }
  }

  # Slew at every pin of the tree, from each port through buffers,
  # inverters and clock gates down to the sinks
  set block [ord::get_db_block]
  foreach clock $clocks {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      puts "MISSING_PORT $clock"
      continue
    }
    set nets [list [$port getNet]]
    set seen {}
    while {[llength $nets]} {
      set net  [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set pin  [sta_pin $iterm]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        puts "SLEW $clock $slew [get_full_name $pin]"
        if {[$iterm isInputSignal] && [passes_clock [$iterm getInst]]} {
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        }
      }
    }
  }
  puts "DONE"
}

if {[info exists ::env(CLOCK_TREE_CHILD)]} {
  lassign $::env(CLOCK_TREE_CHILD) mode_file corner
  if {[catch {measure $mode_file $corner} message]} {
    puts "ERROR $message"
    exit 1
  }
  exit 0
}

# ------------------------------------------------------------------------------
# Parent: every mode at every corner
# ------------------------------------------------------------------------------
lassign $::env(CLOCK_TREE_LIMITS) insertion_limit skew_limit
if {![string is double -strict $insertion_limit] || ![string is double -strict $skew_limit]} {
  fail "CLOCK_TREE_LIMITS must hold an insertion delay and a skew in ns"
}
if {![file exists $::env(CLOCK_TREE_DB)]} {
  fail "no database $::env(CLOCK_TREE_DB)"
}

set faults {}
set rows   {}
foreach mode_file $::env(CLOCK_TREE_MODES) {
  set mode [file rootname [file tail $mode_file]]
  foreach corner $corners {
    set ::env(CLOCK_TREE_CHILD) [list $mode_file $corner]
    set failed [catch {exec openroad -no_init -exit -threads 1 [info script] 2>@1} output]
    unset ::env(CLOCK_TREE_CHILD)
    set parasitics unknown
    set done 0
    set unclocked {}
    set idle {}
    set spares {}
    foreach clock $clocks {
      set arrivals($clock) {}
      set slews($clock)    {}
      set limit($clock)    ""
      set sink_slews($clock) {}
    }
    foreach line [split $output \n] {
      switch -- [lindex $line 0] {
        SINK       { lappend arrivals([lindex $line 1]) [lindex $line 2] }
        SLEW       { lappend slews([lindex $line 1]) [list [lindex $line 2] [lindex $line 3]] }
        SLEW_LIMIT { set limit([lindex $line 1]) [lindex $line 2] }
        SINK_SLEW  { lappend sink_slews([lindex $line 1]) [lindex $line 2] }
        PARASITICS { set parasitics [lrange $line 1 end] }
        MISSING    { lappend faults "missing  $mode $corner: no clock [lindex $line 1]" }
        MISSING_PORT { lappend faults "missing  $mode $corner: no port [lindex $line 1]" }
        UNCLOCKED  { lappend unclocked [lindex $line 1] }
        IDLE       { lappend idle [lindex $line 2] }
        SPARE      { dict incr spares [lindex $line 1] }
        ERROR      { lappend faults "run      $mode $corner: [lrange $line 1 end]" }
        DONE       { set done 1 }
      }
    }
    if {[llength $unclocked]} {
      lappend faults "clocks   $mode $corner: [llength $unclocked] sinks have no single clock [lrange $unclocked 0 4]"
    }
    if {[llength $idle]} {
      lappend faults "idle     $mode $corner: [llength $idle] sinks clocked with every other input tied and no load [lrange $idle 0 4]"
    }
    if {[dict size $spares]} {
      set kinds {}
      set count 0
      dict for {kind number} $spares {
        lappend kinds "$number $kind"
        incr count $number
      }
      puts "NOTE  $mode $corner: $count unused spare registers left out ([join $kinds {, }])"
    }
    if {$failed || !$done} {
      lappend faults "run      $mode $corner: the session did not finish\n[join [lrange [split $output \n] end-10 end] \n]"
      continue
    }

    set all {}
    foreach clock $clocks {
      if {![info exists arrivals($clock)] || ![llength $arrivals($clock)]} {
        lappend faults "empty    $mode $corner: no sink of $clock was measured"
        continue
      }
      lappend all {*}$arrivals($clock)
      set worst_slew 0.0
      set worst_pin  ""
      foreach item $slews($clock) {
        lassign $item slew pin
        if {$slew > $worst_slew} {
          set worst_slew $slew
          set worst_pin  $pin
        }
      }
      if {![llength $slews($clock)]} {
        lappend faults "empty    $mode $corner: no pin of the $clock tree was read"
      }
      if {$limit($clock) ne ""} {
        set over 0
        foreach item $slews($clock) {
          if {[lindex $item 0] > $limit($clock)} {
            incr over
          }
        }
        if {$over} {
          lappend faults [format "slew     %s %s %s: %d pins over %.3f ns, worst %.3f ns at %s" \
                            $mode $corner $clock $over $limit($clock) $worst_slew $worst_pin]
        }
      }
      lappend rows [list $mode $corner $clock $arrivals($clock) $worst_slew \
                      [tcl::mathfunc::max {*}$sink_slews($clock)] $limit($clock) $parasitics]
    }
    if {[llength $all]} {
      lappend rows [list $mode $corner both $all "" "" "" $parasitics]
    }
  }
}

# ------------------------------------------------------------------------------
# Table and verdict
# ------------------------------------------------------------------------------
puts "Clock tree of [file tail $::env(CLOCK_TREE_DB)], late arrivals and slews in ns"
puts "Limits: insertion delay $insertion_limit ns, skew $skew_limit ns\n"
puts [format "%-6s %-8s %-9s %6s %10s %9s %7s %9s %9s %10s  %s" \
        mode corner clock sinks insertion earliest skew tree_slew sink_slew slew_limit parasitics]
foreach row $rows {
  lassign $row mode corner clock times slew sink_slew slew_limit parasitics
  set latest   [tcl::mathfunc::max {*}$times]
  set earliest [tcl::mathfunc::min {*}$times]
  set skew     [expr {$latest - $earliest}]
  puts [format "%-6s %-8s %-9s %6d %10.3f %9.3f %7.3f %9s %9s %10s  %s" $mode $corner $clock \
          [llength $times] $latest $earliest $skew \
          [expr {$slew eq "" ? "-" : [format %.3f $slew]}] \
          [expr {$sink_slew eq "" ? "-" : [format %.3f $sink_slew]}] \
          [expr {$slew_limit eq "" ? "none" : $slew_limit}] $parasitics]
  if {$latest > $insertion_limit} {
    lappend faults [format "insertion %s %s %s: %.3f ns, over %.3f" $mode $corner $clock $latest $insertion_limit]
  }
  if {$skew > $skew_limit} {
    lappend faults [format "skew     %s %s %s: %.3f ns, over %.3f" $mode $corner $clock $skew $skew_limit]
  }
}
puts ""
if {[llength $faults]} {
  foreach fault $faults {
    puts "FAIL  $fault"
  }
  exit 1
}
puts "PASS  insertion delay and skew within limits at every corner and mode"
exit 0
