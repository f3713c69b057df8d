# ==============================================================================
# functional_eco.tcl   STATUS.BACKPRESSURE and spare cells on the routed base
# ==============================================================================
set here [file dirname [info script]]
source [file join $here .. flow stage.tcl]
source [file join $here .. flow electrical.tcl]
source [file join $here .. eco common.tcl]
source [file join $here .. eco clock_wires.tcl]

set ::clock_tree_built 1
read_corners
read_db $::env(FUNCTIONAL_ECO_START)
read_flow_constraints
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# Start count and fill
# ------------------------------------------------------------------------------
array set start_count {fill 0 tap 0 cell 0}
set fills {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set kind [instance_kind $master]
  incr start_count($kind)
  if {$kind eq "fill"} {
    lappend fills [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
}
set start_all   [expr {$start_count(fill) + $start_count(tap) + $start_count(cell)}]
set start_cells $start_count(cell)
puts "Start: $start_all instances, $start_cells without $start_count(fill) fill and $start_count(tap) tap cells"

# ------------------------------------------------------------------------------
# Results on the extracted wires
# ------------------------------------------------------------------------------
proc read_results {tag} {
  set faults [read_electrical $tag]
  foreach {corner delay} {slow max fast min} {
    foreach path [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack -group_path_count 5 -endpoint_path_count 1] {
      puts [format "Worst      %-8s %-4s %-3s %8.3f ns  %s" $tag $corner $delay [get_property $path slack] \
              [get_full_name [get_property $path endpoint]]]
    }
  }
  foreach corner {slow fast} {
    foreach {side delay} {setup max hold min} {
      set slack [worst_slack $corner $delay]
      puts [format "Timing     %-8s %-4s %-5s %8.3f ns" $tag $corner $side $slack]
      if {$slack < 0} {
        incr faults
      }
    }
  }
  return $faults
}

# The start read the same way, for the figures before the change
extract_at_corners eco_start
read_results start

remove_fillers
record_state
array set start_state [array get before]
routing_setup
global_route -start_incremental

# ------------------------------------------------------------------------------
# Registers and nets of the change
# ------------------------------------------------------------------------------
# Register names are matched on the part before the cell type suffix that
# synthesis appends ($_SDFF_PN0_ and the like), with odb's escaped brackets.
set register_prefixes {
  out_valid      {u_combiner.out_valid$}
  clear_seen     {u_combiner.clear_seen$}
  clear_strobe   {u_csr.clear_strobe$}
  read_valid     {u_csr.read_address_valid$}
  arready        {u_csr.csr_arready$}
  rvalid         {u_csr.csr_rvalid$}
  rdata3         {u_csr.csr_rdata\[3\]$}
  core_sync      {u_core_reset.second_stage$}
  cfg_sync       {u_cfg_reset.second_stage$}
  status_dropped {u_combiner.status_dropped$}
  status_missing {u_combiner.status_missing$}
  status_fit     {u_combiner.status_fit$}
  status_stray   {u_combiner.status_stray$}
}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend register_prefixes address$bit "u_csr.read_address\\\[$bit\\\]\$"
}
array set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach {key prefix} $register_prefixes {
    if {[string first $prefix $name] == 0 && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend registers($key) $inst
    }
  }
}
foreach {key prefix} $register_prefixes {
  if {![info exists registers($key)] || [llength $registers($key)] != 1} {
    error "register $prefix*: [expr {[info exists registers($key)] ? [llength $registers($key)] : 0}] matches"
  }
  set registers($key) [lindex $registers($key) 0]
}

proc q_net {key} {
  set net [[$::registers($key) findITerm Q] getNet]
  if {$net eq "NULL"} {
    error "[$::registers($key) getName] drives no net"
  }
  return $net
}

proc loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      lappend result $iterm
    }
  }
  return $result
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$net getName] has no driving cell"
}

# res_tready reaches the slice through its port buffer.
set ready_port [[$block findBTerm res_tready] getNet]
set ready_loads [loads $ready_port]
if {[llength $ready_loads] != 1 || ![string match sg13g2_buf_* [[[[lindex $ready_loads 0] getInst] getMaster] getName]]} {
  error "res_tready does not end on one port buffer"
}
set ready_net [[[[lindex $ready_loads 0] getInst] findITerm X] getNet]

# A leaf of a buffer tree: the net of the tree nearest a point whose driver
# has room for one more load. The tree is followed through buffers and delay
# cells only, so every net of it carries the root's value.
proc tree_leaf {root point max_loads} {
  set nets [buffer_tree $root]
  set best NULL
  set best_distance {}
  foreach net $nets {
    if {[llength [loads $net]] > $max_loads || [llength [$net getBTerms]]} continue
    set far [distance [center [driver $net]] $point]
    if {$best eq "NULL" || $far < $best_distance} {
      set best $net
      set best_distance $far
    }
  }
  if {$best eq "NULL"} {
    error "no net of the tree of [$root getName] has at most $max_loads loads"
  }
  puts [format "Tree leaf of %s near (%.1f, %.1f): %s, %d loads, driver %.1f um away" [$root getName] \
          {*}$point [$best getName] [llength [loads $best]] $best_distance]
  return $best
}

# Output function of each combinational cell of the kit, from its Liberty
proc read_functions {lib} {
  set functions [dict create]
  set cell ""
  set pin ""
  set channel [open $lib]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
      set pin ""
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> pin]} {
    } elseif {$pin ne "" && [regexp {^\s*function\s*:\s*"([^"]+)"} $line -> function]
              && ![string match *IQ* $function]} {
      dict set functions $cell [list $pin $function]
    }
  }
  close $channel
  if {![dict exists $functions sg13g2_o21ai_1] || ![dict exists $functions sg13g2_buf_1]} {
    error "$lib: no cell functions read"
  }
  return $functions
}
set functions [read_functions [lindex $::env(SLOW_LIB_FILES) 0]]

# Value of a function for input values of 0, 1 or X: X where the unknown
# inputs can give either value.
proc evaluate {function values} {
  set names [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]]
  set expression [string map {* && + ||} [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$v(&)}]]
  set unknown {}
  foreach name $names {
    if {![dict exists $values $name] || [dict get $values $name] eq "X"} {
      lappend unknown $name
    }
  }
  set results {}
  for {set pattern 0} {$pattern < (1 << [llength $unknown])} {incr pattern} {
    array unset v
    foreach name $names {
      set v($name) [expr {$name in $unknown ? ($pattern >> [lsearch $unknown $name]) & 1
                                            : [dict get $values $name]}]
    }
    lappend results [expr {[expr $expression] ? 1 : 0}]
  }
  set results [lsort -unique $results]
  return [expr {[llength $results] == 1 ? $results : "X"}]
}

# The nets that carry a synchronizer's output in functional mode, each with
# its polarity (1 where it equals the output). test_mode is 0 there, and its
# buffer tree with it.
proc buffer_tree {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [loads [lindex $nets $index]] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[dict exists $::functions $master] && [lindex [dict get $::functions $master] 1] eq "A"} {
        lappend nets [[$inst findITerm [lindex [dict get $::functions $master] 0]] getNet]
      }
    }
  }
  return $nets
}

# Nets held constant in functional mode: test_mode is 0, and so is every net
# that follows from it alone.
proc functional_constants {} {
  set fixed [dict create]
  set queue [list [[[ord::get_db_block] findBTerm test_mode] getNet]]
  dict set fixed [lindex $queue 0] 0
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![dict exists $::functions $master]} continue
      lassign [dict get $::functions $master] output function
      set output_net [[$inst findITerm $output] getNet]
      if {$output_net eq "NULL" || [dict exists $fixed $output_net]} continue
      set values [dict create]
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [dict exists $fixed [$input getNet]]} {
          dict set values [[$input getMTerm] getName] [dict get $fixed [$input getNet]]
        }
      }
      set value [evaluate $function $values]
      if {$value ne "X"} {
        dict set fixed $output_net $value
        lappend queue $output_net
      }
    }
  }
  return $fixed
}

proc reset_network {key} {
  set fixed [functional_constants]
  set polarity [dict create [q_net $key] 1]
  set queue [list [q_net $key]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![dict exists $::functions $master]} continue
      lassign [dict get $::functions $master] output function
      set output_net [[$inst findITerm $output] getNet]
      if {$output_net eq "NULL" || [dict exists $polarity $output_net]} continue
      set outcome {}
      foreach value {0 1} {
        set values [dict create]
        foreach input [$inst getITerms] {
          if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
          set in_net [$input getNet]
          set pin [[$input getMTerm] getName]
          if {[dict exists $polarity $in_net]} {
            dict set values $pin [expr {[dict get $polarity $in_net] ? $value : !$value}]
          } elseif {[dict exists $fixed $in_net]} {
            dict set values $pin [dict get $fixed $in_net]
          }
        }
        lappend outcome [evaluate $function $values]
      }
      lassign $outcome low high
      if {$low ne "X" && $high ne "X" && $low != $high} {
        dict set polarity $output_net $high
        lappend queue $output_net
      }
    }
  }
  return $polarity
}

# The net of a reset network nearest a point whose driver has room for one
# more load, with its polarity.
proc reset_leaf {key point max_loads} {
  set network [reset_network $key]
  set best NULL
  set best_distance {}
  dict for {net polarity} $network {
    if {[llength [loads $net]] > $max_loads} continue
    set far [distance [center [driver $net]] $point]
    if {$best eq "NULL" || $far < $best_distance} {
      set best $net
      set best_distance $far
    }
  }
  if {$best eq "NULL"} {
    error "no net of the reset of [$::registers($key) getName] has at most $max_loads loads"
  }
  puts [format "Reset leaf of %s near (%.1f, %.1f): %s, polarity %d, %d loads, driver %.1f um away, %d nets in the network" \
          [$::registers($key) getName] {*}$point [$best getName] [dict get $network $best] \
          [llength [loads $best]] $best_distance [dict size $network]]
  return [list $best [dict get $network $best]]
}

# ------------------------------------------------------------------------------
# Places
# ------------------------------------------------------------------------------
proc mean_point {keys} {
  set xs 0.0
  set ys 0.0
  foreach key $keys {
    lassign [center $::registers($key)] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  return [list [expr {$xs / [llength $keys]}] [expr {$ys / [llength $keys]}]]
}

# The register sits in the result slice, beside the gate that forms its set
# term, because res_tready reaches that gate late under the ECO revision's
# budget. The clear term and the STATUS read travel from and to the register
# port instead, each launched by a register at the start of its cycle.
set slice_point  [center $registers(out_valid)]
set clear_point  [mean_point {clear_seen clear_strobe}]
set read_point   [center $registers(rdata3)]
puts [format "Places: slice (%.1f, %.1f), clear (%.1f, %.1f), read (%.1f, %.1f)" \
        {*}$slice_point {*}$clear_point {*}$read_point]

# Repeaters every ECO_REPEATER_DISTANCE or less on the path from one point to
# another, first along x; returns the net that reaches the far end. A tapped
# net gets its first repeater at the start, however short the way, so that
# its own driver sees one small input: the slice's nor2b_1, tapped with a
# short wire alone, lost 0.32 ns on res_tready in a trial.
proc repeated {net from to stem {tapped 0}} {
  set across [expr {abs([lindex $to 0] - [lindex $from 0])}]
  set length [distance $from $to]
  set count  [expr {int(ceil($length / $::env(ECO_REPEATER_DISTANCE))) - 1}]
  for {set step [expr {$tapped ? 0 : 1}]} {$step <= $count} {incr step} {
    set along [expr {$length * $step / ($count + 1)}]
    lassign $from x y
    if {$along <= $across} {
      set x [expr {$x + ([lindex $to 0] > $x ? $along : -$along)}]
    } else {
      set x [lindex $to 0]
      set y [expr {$y + ([lindex $to 1] > $y ? 1 : -1) * ($along - $across)}]
    }
    set output [new_net ${stem}_$step]
    new_cell ${stem}_rep$step $::env(ECO_REPEATER) [list A $net X $output] [list $x $y]
    set net $output
  }
  return $net
}

proc beside {point dx dy} {
  return [list [expr {[lindex $point 0] + $dx}] [expr {[lindex $point 1] + $dy}]]
}

# ------------------------------------------------------------------------------
# STATUS.BACKPRESSURE
# ------------------------------------------------------------------------------
set flop_name {u_combiner.status_backpressure$_SDFF_PN0_}
set flop_q    [new_net status_backpressure]

# Set term: a nor2b of its own beside the slice's gate that forms the same
# term for the skid register, fed from the res_tready port's net. The
# slice's gate (a nor2b_1 behind the port's buf_1) and that buf_1 gain no
# load, since a tap there cost res_tready 0.32 ns (load 0.020 to 0.038 pF)
# and, through a buffer, 0.29 ns in trials of the ECO revision. The port's
# net is driven by the top in the base revision and by the ECO's last
# buf_16 in the ECO revision.
set set_gate NULL
foreach iterm [loads $ready_net] {
  set inst [$iterm getInst]
  if {[string match sg13g2_nor2b_* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"
      && [[$inst findITerm B_N] getNet] eq [q_net out_valid]} {
    set set_gate $inst
  }
}
set set_point [expr {$set_gate eq "NULL" ? $slice_point : [center $set_gate]}]
set register_point [beside $set_point 0 8]
# out_valid reaches it through a buffer beside its register, which drives
# res_tvalid too: its own 360 um of wire cost res_tvalid 0.15 ns in a trial.
set valid_net [repeated [q_net out_valid] $slice_point $set_point bp_valid 1]
# Every port meets a buffer before any logic, so the set gate takes the
# port's net through a buffer of its own beside the port's buffer.
new_net bp_ready_net
new_net bp_set_net
new_cell bp_ready $::env(ECO_REPEATER) [list A $ready_port X bp_ready_net] \
  [center [[lindex $ready_loads 0] getInst]]
new_cell bp_set sg13g2_nor2b_1 [list A bp_ready_net B_N $valid_net Y bp_set_net] [beside $set_point 0 4]
set set_net [$block findNet bp_set_net]

# Keep term and synchronous reset
new_net bp_keep_open_net
new_net bp_next_net
new_net bp_d_net
new_net bp_reset_high_net
lassign [reset_leaf core_sync $register_point 7] core_reset core_polarity
new_cell bp_keep sg13g2_nand2b_1 [list A_N [q_net clear_seen] B [q_net clear_strobe] Y bp_keep_open_net] $clear_point
set keep_net [repeated [$block findNet bp_keep_open_net] $clear_point $register_point bp_keep]
new_cell bp_next sg13g2_a21o_1 [list A1 $flop_q A2 $keep_net B1 $set_net X bp_next_net] [beside $register_point -3 0]
if {$core_polarity} {
  new_cell bp_reset sg13g2_and2_1 [list A $core_reset B bp_next_net X bp_d_net] [beside $register_point 0 4]
} else {
  new_cell bp_reset sg13g2_nor2b_1 [list A $core_reset B_N bp_next_net Y bp_d_net] [beside $register_point 0 4]
}
new_cell bp_tie sg13g2_tiehi [list L_HI bp_reset_high_net] [beside $register_point 3 -4]
set flop [new_cell $flop_name sg13g2_sdfrbpq_1 [list D bp_d_net RESET_B bp_reset_high_net Q $flop_q] $register_point]

# STATUS read of bit 3, ORed into the read data register's input
foreach name {rd_low rd_mid rd_high rd_address rd_take rd_d} {
  new_net bp_${name}_net
}
lassign [reset_leaf cfg_sync $read_point 7] cfg_reset cfg_polarity
set address {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend address [q_net address$bit]
}
set rdata_d [$registers(rdata3) findITerm D]
set old_d   [$rdata_d getNet]
new_cell bp_rd_low sg13g2_nor4_1 [list A [lindex $address 7] B [lindex $address 6] C [lindex $address 5] \
                                        D [lindex $address 4] Y bp_rd_low_net] [beside $read_point -6 4]
# The cfg reset joins the NOR where it is active high, the AND where it is
# active low.
set mid  [list A [lindex $address 1] B [lindex $address 0] C [q_net arready]]
set high [list A [lindex $address 3] B [lindex $address 2] C [q_net read_valid]]
if {$cfg_polarity} {
  new_cell bp_rd_mid sg13g2_nor3_1 [concat $mid Y bp_rd_mid_net] [beside $read_point -3 4]
  new_cell bp_rd_high sg13g2_and4_1 [concat $high D $cfg_reset X bp_rd_high_net] [beside $read_point 0 4]
} else {
  new_cell bp_rd_mid sg13g2_nor4_1 [concat $mid D $cfg_reset Y bp_rd_mid_net] [beside $read_point -3 4]
  new_cell bp_rd_high sg13g2_and3_1 [concat $high X bp_rd_high_net] [beside $read_point 0 4]
}
new_cell bp_rd_address sg13g2_and3_1 [list A bp_rd_low_net B bp_rd_mid_net C bp_rd_high_net X bp_rd_address_net] [beside $read_point 3 4]
new_cell bp_rd_take sg13g2_nor2b_1 [list A [q_net rvalid] B_N bp_rd_address_net Y bp_rd_take_net] [beside $read_point -6 -4]
set status_at_read [repeated $flop_q $register_point $read_point bp_status 1]
# The old input takes the a21o's OR pin, the faster one, because it carries
# the read path that binds at this register.
new_cell bp_rd_or sg13g2_a21o_1 [list A1 bp_rd_take_net A2 $status_at_read B1 $old_d X bp_rd_d_net] \
  [beside $read_point 0 -4]
reconnect $rdata_d [$block findNet bp_rd_d_net]

# ------------------------------------------------------------------------------
# Clock sink
# ------------------------------------------------------------------------------
# The leaf of the register tree nearest the new register with at most six
# sinks, which leaves room under the kit's fanout limit of eight.
set leaf NULL
set leaf_distance {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf_*_core_clk_regs [$net getName]]} continue
  set sinks [loads $net]
  if {[llength $sinks] > 6} continue
  set far [distance [center [driver $net]] $register_point]
  if {$leaf eq "NULL" || $far < $leaf_distance} {
    set leaf $net
    set leaf_distance $far
  }
}
if {$leaf eq "NULL"} {
  error "no leaf of core_clk_regs has six sinks or fewer"
}
set leaf_sinks [llength [loads $leaf]]
[$flop findITerm CLK] connect $leaf
puts [format "Clock sink: %s, %d sinks before, driver %.1f um from the register" \
        [$leaf getName] $leaf_sinks $leaf_distance]
set channel [open [report_file clock_sink.txt] w]
puts $channel [$leaf getName]
close $channel

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# The register goes into a core_clk chain of the shortest length, so that the
# chains stay within one flop of each other, at the link that adds the least
# wire. The link's scan data, which may come through a hold buffer, feeds the
# new register, and the new register feeds the next flop.
set chain_rows {}
set chain_length [dict create]
set chain_clock  [dict create]
set reading {}
set channel [open $::env(FUNCTIONAL_ECO_SCAN_REPORT)]
while {[gets $channel line] >= 0} {
  if {[regexp {^chain\s+clock\s+length} $line]} { set reading summary ; continue }
  if {[regexp {^chain\s+position\s+x_um} $line]} { set reading flops ; continue }
  if {$reading eq "summary" && [regexp {^(\d+)\s+(\S+)\s+(\d+)\s} $line -> chain clock length]} {
    dict set chain_length $chain $length
    dict set chain_clock  $chain $clock
  } elseif {$reading eq "flops" && [regexp {^(\d+)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> chain position x y name]} {
    lappend chain_rows [list $chain $position $x $y $name]
  }
}
close $channel
if {![dict size $chain_length] || ![llength $chain_rows]} {
  error "$::env(FUNCTIONAL_ECO_SCAN_REPORT) holds no chains"
}
set shortest {}
dict for {chain length} $chain_length {
  if {[dict get $chain_clock $chain] ne "core_clk"} continue
  if {$shortest eq "" || $length < $shortest} { set shortest $length }
}
set link {}
set link_cost {}
for {set index 1} {$index < [llength $chain_rows]} {incr index} {
  lassign [lindex $chain_rows [expr {$index - 1}]] chain_a position_a xa ya name_a
  lassign [lindex $chain_rows $index] chain position x y name
  if {$chain != $chain_a || [dict get $chain_clock $chain] ne "core_clk"
      || [dict get $chain_length $chain] != $shortest} continue
  set cost [expr {[distance [list $xa $ya] $register_point] + [distance $register_point [list $x $y]]
                  - [distance [list $xa $ya] [list $x $y]]}]
  if {$link eq "" || $cost < $link_cost} {
    set link [list $chain $position_a $name_a $name]
    set link_cost $cost
  }
}
lassign $link scan_chain scan_after scan_previous scan_next
set next_flop [$block findInst $scan_next]
if {$next_flop eq "NULL"} {
  error "the chain report names $scan_next, which the database lacks"
}
set next_scd [$next_flop findITerm SCD]
set link_net [$next_scd getNet]
set link_from [center [driver $link_net]]
puts [format "Scan: chain %d, between %s and %s, %.1f um of wire added" $scan_chain $scan_previous $scan_next $link_cost]

[$flop findITerm SCD] connect [repeated $link_net $link_from $register_point bp_scan_in]
reconnect $next_scd [repeated $flop_q $register_point [center $next_flop] bp_scan_out 1]
set scan_enable [tree_leaf [[$block findBTerm scan_en] getNet] $register_point 7]
[$flop findITerm SCE] connect $scan_enable

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# Clusters on a grid of eight columns and four rows over the lane strip, and
# one in the central gap on each side of it. The strip lies between the SRAM
# rows, and the gap between the SRAM columns below the keep-out. The north
# one keeps to the east half of the gap, clear of the result bus's route.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getBBox]
  }
}
set strip_bottom [um [$core yMin]]
set strip_top    [um [$core yMax]]
set gap_west     [um [$core xMin]]
set gap_east     [um [$core xMax]]
set center_x     [expr {([um [$core xMin]] + [um [$core xMax]]) / 2.0}]
foreach box $srams {
  set y_low  [um [$box yMin]]
  set y_high [um [$box yMax]]
  set middle [expr {([um [$core yMin]] + [um [$core yMax]]) / 2.0}]
  if {$y_high < $middle} { set strip_bottom [expr {max($strip_bottom, $y_high)}] }
  if {$y_low > $middle}  { set strip_top    [expr {min($strip_top, $y_low)}] }
  if {[um [$box xMax]] < $center_x} { set gap_west [expr {max($gap_west, [um [$box xMax]])}] }
  if {[um [$box xMin]] > $center_x} { set gap_east [expr {min($gap_east, [um [$box xMin]])}] }
}
set keep_out [um [$core yMax]]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box yMax] == [$core yMax]} {
    set keep_out [um [$box yMin]]
  }
}
puts [format "Spare area: strip y %.2f to %.2f um, gap x %.2f to %.2f um, keep-out from y %.2f um" \
        $strip_bottom $strip_top $gap_west $gap_east $keep_out]

set spare_points {}
set width [expr {[um [$core xMax]] - [um [$core xMin]]}]
for {set row 0} {$row < 4} {incr row} {
  for {set column 0} {$column < 8} {incr column} {
    lappend spare_points [list [expr {[um [$core xMin]] + ($column + 0.5) * $width / 8}] \
                               [expr {$strip_bottom + ($row + 0.5) * ($strip_top - $strip_bottom) / 4}]]
  }
}
lappend spare_points [list [expr {($gap_west + $gap_east) / 2}] [expr {([um [$core yMin]] + $strip_bottom) / 2}]]
lappend spare_points [list [expr {($center_x + $gap_east) / 2}] [expr {($strip_top + $keep_out) / 2}]]

# Cell, pins tied by each of the three ties, offset from the cluster's point
set spare_kit {
  flop  sg13g2_sdfrbpq_1 {0 {D SCD SCE CLK RESET_B}}  {0 0}
  nand2 sg13g2_nand2_1   {1 {A B}}                     {-8 0}
  nor2  sg13g2_nor2_1    {1 {A B}}                     {-6 0}
  and2  sg13g2_and2_1    {1 {A B}}                     {-4 0}
  or2   sg13g2_or2_1     {1 {A B}}                     {-2 0}
  mux2  sg13g2_mux2_1    {2 {A0 A1 S}}                 {2 4}
  inv_a sg13g2_inv_1     {0 {A}}                       {4 4}
  inv_b sg13g2_inv_1     {0 {A}}                       {6 4}
  buf   sg13g2_buf_4     {0 {A}}                       {8 4}
}
set spares {}
set cluster 0
foreach point $spare_points {
  set ties {}
  for {set tie 0} {$tie < 3} {incr tie} {
    set net [new_net spare_${cluster}_tie${tie}_net]
    lappend ties $net
    lappend spares [new_cell spare_${cluster}_tie$tie sg13g2_tielo [list L_LO $net] [beside $point [expr {-4 + 4 * $tie}] -4]]
  }
  foreach {kind master tied offset} $spare_kit {
    lassign $tied tie pins
    set connections {}
    foreach pin $pins {
      lappend connections $pin [lindex $ties $tie]
    }
    lappend spares [new_cell spare_${cluster}_$kind $master $connections [beside $point {*}$offset]]
  }
  incr cluster
}
puts "Spare cells: $cluster clusters, [llength $spares] cells"

# global_connect skips cells marked dont_touch, so the mark comes after it.
global_connect
foreach inst $spares {
  $inst setDoNotTouch 1
}

# ------------------------------------------------------------------------------
# Placement and route
# ------------------------------------------------------------------------------
legalize_changes
set new_cells {}
foreach inst [$block getInsts] {
  if {![info exists start_state([$inst getName])]} {
    lappend new_cells $inst
  }
}
set grown [route_changes logic]
if {$grown ne [list [$leaf getName]]} {
  error "the clock nets that grew are $grown, not [$leaf getName] alone"
}

extract_at_corners eco_routed
set faults [read_results routed]
foreach endpoint [list [get_pins $flop_name/D] [get_pins $flop_name/SCD] \
                       [get_pins [$registers(rdata3) getName]/D]] {
  foreach corner {slow fast} {
    puts [format "New path to %s %s: setup %.3f, hold %.3f ns" [get_full_name $endpoint] $corner \
            [worst_slack $corner max [list -to $endpoint]] [worst_slack $corner min [list -to $endpoint]]]
  }
}

# ------------------------------------------------------------------------------
# Hand-over to the finishing session
# ------------------------------------------------------------------------------
# The router keeps state from a route with held clock wires that makes the
# next repair_antennas in the same session stop (SIGSEGV in
# updateDirtyPAData), so the antenna rounds, fill and views run in a session
# of their own (functional_eco_finish.tcl), which reads this database and
# the start's record below.
save_stage functional_eco_routed
set channel [open [file join $::build_dir functional_eco_state.tcl] w]
foreach name {fills start_all start_cells cluster leaf_sinks scan_chain scan_after scan_previous flop_name faults} {
  puts $channel [list set ::$name [set $name]]
}
puts $channel [list set ::leaf_name [$leaf getName]]
puts $channel [list array set ::start_state [array get start_state]]
close $channel
