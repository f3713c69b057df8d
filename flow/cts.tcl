# ==============================================================================
# cts.tcl   Clock trees of core_clk and cfg_clk
# ==============================================================================
source [file join [file dirname [info script]] stage.tcl]

open_stage 3_3_detail_place
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no signal input"
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc is_buffer {inst} {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  return [expr {$cell ne "" && [get_property [lindex $cell 0] is_buffer]}]
}

# Buffers, inverters and clock gates pass a clock on.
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

proc is_register_clock {iterm} {
  global register_clock
  set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
  if {![info exists register_clock($key)]} {
    set pin [get_lib_pins -quiet */$key]
    set register_clock($key) [expr {$pin ne "" && [get_property [lindex $pin 0] is_register_clock]}]
  }
  return $register_clock($key)
}

# True where the net reaches the port through buffers only.
proc buffered_from {net port} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq $port}]
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      return 0
    }
    set net [[input_of [$driver getInst]] getNet]
  }
  return 0
}

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------
# The tree builder puts macro sinks on a tree of their own and clocks them
# well ahead of the registers. The SRAM clock pins are taken off core_clk
# here and joined to a leaf of the register tree beside them afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} continue
  set pin [$inst findITerm A_CLK]
  if {[[$pin getNet] getName] ne "core_clk"} {
    error "[$inst getName]/A_CLK is on [[$pin getNet] getName], not on core_clk"
  }
  $pin disconnect
  lappend sram_clocks $pin
}
if {[llength $sram_clocks] != 8} {
  error "found [llength $sram_clocks] SRAM clock pins, expected 8"
}

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------
# The builder roots the tree at the center of its sinks, which is the center
# of the core, and runs the trunk there from the pins at the south center.
clock_tree_synthesis {*}$::env(CTS_ARGS)
detailed_placement
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Tree buffers across the SRAM rows
# ------------------------------------------------------------------------------
# No signal layer runs upright over an SRAM: Metal1 to Metal4 are blocked and
# Metal5 runs across. A clock net with pins on both sides of an SRAM row is
# routed round it through the central gap, and the legalizer can put a tree
# buffer in the channel beyond an SRAM row from all of its pins. In one build
# clkbuf_3_4_1 sat below u_bank3 with its driver and four loads above it, and
# its two nets held 0.63 pF. Such a buffer moves to the row's near edge.
proc pin_points {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      if {[$iterm isInputSignal] && ![$other isOutputSignal]} continue
      lassign [[$other getInst] getLocation] x y
      lappend points [list $x $y]
    }
  }
  return $points
}

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getBBox]
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved_buffers 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || ![is_buffer $inst]} continue
  lassign [$inst getLocation] x y
  set points [pin_points $inst]
  if {![llength $points]} continue
  foreach box $srams {
    if {$x < [$box xMin] || $x > [$box xMax]} continue
    set above [llength [lmap point $points {expr {[lindex $point 1] >= [$box yMax] ? 1 : [continue]}}]]
    set below [llength [lmap point $points {expr {[lindex $point 1] <= [$box yMin] ? 1 : [continue]}}]]
    if {$y < [$box yMin] && $above == [llength $points]} {
      set target [expr {[$box yMax] + $row_height}]
    } elseif {$y > [$box yMax] && $below == [llength $points]} {
      set target [expr {[$box yMin] - 2 * $row_height}]
    } else {
      continue
    }
    $inst setLocation $x $target
    puts [format "Tree buffer: %-32s moved from y %.1f to %.1f, beside its %d pins" \
            [$inst getName] [expr {$y / double($dbu)}] [expr {$target / double($dbu)}] [llength $points]]
    incr moved_buffers
    break
  }
}
puts "Tree buffers moved beside their pins across an SRAM row: $moved_buffers"
detailed_placement

# ------------------------------------------------------------------------------
# SRAM leaves
# ------------------------------------------------------------------------------
# Each SRAM joins a leaf net of the ungated core_clk tree within reach of its
# clock pin, with room under the fanout limit, whose clock arrives closest to
# that of the SRAM's read capture registers without passing it. A read leaves
# about 1.2 ns at 150 MHz after the SRAM's clock to output of 5.5 ns at slow,
# and the nearest leaf clocked three SRAMs 0.2 to 0.5 ns after their capture
# registers (-0.059 ns after the tree). The capture registers sit behind the
# bank's clock gate, so their own leaves can't serve.
set leaves {}
foreach inst [$block getInsts] {
  if {![is_buffer $inst]} continue
  set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
  if {$net eq "NULL" || [load_count $net] >= 8} continue
  set clocked 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_register_clock $iterm]} {
      set clocked 1
      break
    }
  }
  if {$clocked && [buffered_from $net core_clk]} {
    lassign [$inst getLocation] x y
    lappend leaves [list $net $x $y]
  }
}

# Latest clock arrival at slow over the loads of a net
estimate_parasitics -placement
proc net_arrival {net} {
  set latest ""
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
      set latest $arrival
    }
  }
  return $latest
}

proc capture_arrival {sram} {
  set earliest ""
  foreach iterm [$sram getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal] || [[$load getMTerm] getName] ne "D"} continue
      set clock [[$load getInst] findITerm CLK]
      if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
      set arrival [net_arrival [$clock getNet]]
      if {$arrival ne "" && ($earliest eq "" || $arrival < $earliest)} {
        set earliest $arrival
      }
    }
  }
  if {$earliest eq ""} {
    error "[$sram getName] has no clocked read capture register"
  }
  return $earliest
}

set sram_reach [expr {150 * $dbu}]
foreach pin $sram_clocks {
  set sram [$pin getInst]
  set target [capture_arrival $sram]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach leaf $leaves {
    lassign $leaf net x y
    if {[load_count $net] >= 8} continue
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance > $sram_reach} continue
    set arrival [net_arrival $net]
    if {$arrival eq ""} continue
    # Later than the capture registers costs three times as much as earlier
    set miss [expr {$arrival > $target ? 3.0 * ($arrival - $target) : $target - $arrival}]
    if {$best eq "" || $miss < $best_miss} {
      set best $net
      set best_miss $miss
      set best_arrival $arrival
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of core_clk with room lies within reach of [$sram getName]/A_CLK"
  }
  $pin connect $best
  puts [format "SRAM clock: %-22s on %-28s %7.1f um from its driver, leaf at %.3f ns, capture at %.3f ns" \
          [$sram getName] [$best getName] [expr {$best_distance / double($dbu)}] $best_arrival $target]
}

# ------------------------------------------------------------------------------
# Fanout of the clock nets
# ------------------------------------------------------------------------------
# Where a branch of the tree is shorter than the buffer distance, the tree
# builder drives up to 16 leaves from one buffer. Such a buffer is cloned, and
# the clones share its loads by location, so that the depth of the branch
# stays as it was.
proc clock_nets {} {
  global block
  set nets {}
  foreach port {core_clk cfg_clk} {
    lappend nets [[$block findBTerm $port] getNet]
  }
  set found {}
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![passes_clock [$iterm getInst]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

proc split_clock_net {net} {
  global block
  set driver [driver_of $net]
  if {$driver eq "" || ![is_buffer [$driver getInst]]} {
    error "clock net [$net getName] has [load_count $net] loads and no buffer to clone"
  }
  set source [[input_of [$driver getInst]] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm $x $y]
    }
  }
  set groups [expr {([llength $loads] + 7) / 8}]
  if {[load_count $source] + $groups - 1 > 8} {
    error "clock net [$source getName] has no room for [expr {$groups - 1}] clones"
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set size  [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set group 1} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set name    "[[$driver getInst] getName]_clone$group"
    set clone   [odb::dbInst_create $block [[$driver getInst] getMaster] $name]
    set clone_net [odb::dbNet_create $block "[$net getName]_clone$group"]
    $clone_net setSigType CLOCK
    set x [expr {round([tcl::mathop::+ {*}[lmap load $members {lindex $load 1}]] / double([llength $members]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $members {lindex $load 2}]] / double([llength $members]))}]
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    [input_of $clone] connect $source
    foreach iterm [$clone getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $clone_net
      }
    }
    foreach load $members {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $clone_net
    }
  }
  return [expr {$groups - 1}]
}

set clones 0
foreach net [clock_nets] {
  if {[load_count $net] > 8} {
    incr clones [split_clock_net $net]
  }
}
detailed_placement
set over {}
foreach net [clock_nets] {
  if {[load_count $net] > 8} {
    lappend over "[$net getName] ([load_count $net])"
  }
}
puts "Clock nets: $clones buffers cloned, [llength $over] nets over the fanout limit of 8 [lrange $over 0 9]"
if {[llength $over]} {
  error "clock nets over the fanout limit: $over"
}

# The SRAM leaves were chosen on estimated wires, which the edits above left
# stale, and insert_buffer stops on them (EST-0104).
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Sinks left on the trunk
# ------------------------------------------------------------------------------
# The tree builder can hang a register on a net that drives further tree
# buffers, far from that net's driver. On the second pass the sequencer's
# accumulate_enable register sat 480 um from its level-5 buffer and saw 186 ps
# of clock slew at the typical corner against 150 ps. A sink on such a net
# that lies farther from the driver than a leaf cluster's diameter gets a leaf
# buffer of its own beside it, which also gives it a leaf's depth.
set leaf_reach [expr {60 * $dbu}]
set far_sinks 0
foreach net [clock_nets] {
  set driver [driver_of $net]
  if {$driver eq ""} continue
  set trunk 0
  set far {}
  lassign [[$driver getInst] getLocation] driver_x driver_y
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set trunk 1
    } elseif {[$inst isBlock]} {
      # An SRAM keeps the leaf chosen for it above. A leaf buffer at its
      # origin, far from its clock pin, clocked u_bank7 0.34 ns later.
      continue
    } elseif {[is_register_clock $iterm] || [string match *lgcp* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $leaf_reach} {
        lappend far $iterm
      }
    }
  }
  if {!$trunk} continue
  foreach iterm $far {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set name "clkleaf_far_$far_sinks"
    insert_buffer -buffer_cell $::env(CTS_BALANCE_BUFFER) \
      -load_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $name -net_name $name
    puts [format "Far sink: %-50s on %-32s %7.1f um from its driver" \
            "[$inst getName]/[[$iterm getMTerm] getName]" [$net getName] \
            [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]]
    incr far_sinks
  }
}
puts "Clock sinks far out on the trunk given a leaf buffer: $far_sinks"
detailed_placement

# ------------------------------------------------------------------------------
# cfg_clk balance
# ------------------------------------------------------------------------------
# Every path between the domains is timed as synchronous, so the cfg_clk tree,
# which is small and sits by the south pins, is delayed at its root until its
# mean register latency meets that of core_clk at the slow corner. Buffers
# rather than delay cells are used, because they track the tree's buffers
# across the corners.
set delay_master $::env(CTS_BALANCE_BUFFER)
set port_box [[$block findBTerm cfg_clk] getBBox]
set chain_x  [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set chain_y  [expr {[[$block getCoreArea] yMin] + 2 * $dbu}]

estimate_parasitics -placement
set core_mean [mean_clock_arrival core_clk slow]
set cfg_mean  [mean_clock_arrival cfg_clk slow]
puts [format "Mean latency at slow before balance: core_clk %.3f ns, cfg_clk %.3f ns" $core_mean $cfg_mean]

proc add_balance_buffer {} {
  global block dbu chain_x chain_y delay_master stage
  set port_net [[$block findBTerm cfg_clk] getNet]
  insert_buffer -net [$port_net getName] -buffer_cell $delay_master \
    -location [list [expr {($chain_x + ($stage % 8 - 4) * 6 * $dbu) / double($dbu)}] \
                    [expr {($chain_y + ($stage / 8) * 4 * $dbu) / double($dbu)}]] \
    -buffer_name cfg_clk_balance_$stage -net_name cfg_clk_balance_$stage
  incr stage
}

# One buffer gives the step, the deficit gives the count, and single buffers
# then close what is left to within half a step.
set stage 0
if {$core_mean > $cfg_mean} {
  add_balance_buffer
  estimate_parasitics -placement
  set step [expr {[mean_clock_arrival cfg_clk slow] - $cfg_mean}]
  if {$step <= 0} {
    error "a balance buffer on cfg_clk added no latency"
  }
  set count [expr {round(($core_mean - $cfg_mean) / $step) - 1}]
  for {set index 0} {$index < $count} {incr index} {
    add_balance_buffer
  }
  estimate_parasitics -placement
  set cfg_mean [mean_clock_arrival cfg_clk slow]
  while {$core_mean - $cfg_mean > $step / 2 && $stage < 40} {
    add_balance_buffer
    estimate_parasitics -placement
    set cfg_mean [mean_clock_arrival cfg_clk slow]
  }
  if {$core_mean - $cfg_mean > $step / 2} {
    error "cfg_clk is still [format %.3f [expr {$core_mean - $cfg_mean}]] ns early after $stage buffers"
  }
}
detailed_placement
estimate_parasitics -placement
puts [format "Mean latency at slow after %d buffers: core_clk %.3f ns, cfg_clk %.3f ns" \
        $stage [mean_clock_arrival core_clk slow] [mean_clock_arrival cfg_clk slow]]

report_cts -out_file [report_file 4_cts.cts.rpt]

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------
# Port budgets count from the mean register latency once the tree is built,
# and the SDC's at_mean_arrival reads that flag.
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
check_constraints

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
estimate_parasitics -placement
repair_design -match_cell_footprint -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
estimate_parasitics -placement
repair_timing -setup -match_cell_footprint -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT)
repair_timing -hold -match_cell_footprint -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

# New buffers join the supply nets.
global_connect
estimate_parasitics -placement
check_supplies 1

report_placed_timing 4_cts
save_stage 4_cts
