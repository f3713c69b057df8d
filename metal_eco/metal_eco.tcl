# ==============================================================================
# metal_eco.tcl   DROPS saturation from spare cells and metal
# ==============================================================================
set here [file dirname [info script]]
source [file join $here .. flow stage.tcl]
source [file join $here .. flow electrical.tcl]
source [file join $here .. eco common.tcl]
source [file join $here .. eco clock_wires.tcl]

set ::clock_tree_built 1
read_corners
read_db $::env(METAL_ECO_START)
read_flow_constraints
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Results on the extracted wires
# ------------------------------------------------------------------------------
proc read_results {tag} {
  set faults [read_electrical $tag]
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

extract_at_corners metal_start
read_results start
record_state
array set start_state [array get before]
routing_setup

# The change routes its signals on the lower layers only, up to
# METAL_ECO_TOP_LAYER (Metal4), so that Via4 and every layer above keep the
# masks of the start (design review, G4). The clock nets are held as they
# stand. make checks every layer against the committed fingerprint of the
# start afterwards.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(METAL_ECO_TOP_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# ------------------------------------------------------------------------------
# Registers of the change
# ------------------------------------------------------------------------------
# Names are matched on the part before the suffix that synthesis appends
# ($_SDFF_PN0_ and the like), with odb's escaped brackets.
set register_prefixes {
  roi_drop     {u_pixel_port.roi_drop$}
  clear_seen   {u_combiner.clear_seen$}
  clear_strobe {u_csr.clear_strobe$}
}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend register_prefixes drops$bit "u_combiner.drops\\\[$bit\\\]\$"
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

# Worst slack into the counter on the start's wires, beside which the
# routed change is read
set drops_d {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend drops_d {*}[get_pins "[$registers(drops$bit) getName]/D"]
}
set start_paths {}
foreach corner {slow fast} {
  set setup [worst_slack $corner max [list -to $drops_d]]
  set hold  [worst_slack $corner min [list -to $drops_d]]
  lappend start_paths [format "%-20s %-4s setup %8.3f  hold %8.3f ns (start)" drops_d $corner $setup $hold]
  puts [format "Start paths drops_d %-4s setup %8.3f  hold %8.3f ns" $corner $setup $hold]
}

proc q_net {key} {
  set net [[$::registers($key) findITerm Q] getNet]
  if {$net eq "NULL"} {
    error "[$::registers($key) getName] drives no net"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# ------------------------------------------------------------------------------
# Cell functions
# ------------------------------------------------------------------------------
# The output function of each single-output cell of the kit, from its Liberty,
# as a Tcl expression over v(pin).
set functions [dict create]
set channel [open [lindex $::env(SLOW_LIB_FILES) 0]]
set cell ""
set pin ""
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
    set pin ""
  } elseif {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> pin]} {
  } elseif {$pin ne "" && [regexp {^\s*function\s*:\s*"([^"]+)"} $line -> function]
            && ![string match *IQ* $function] && ![string match *int_* $function]} {
    set expression [string map {* && + ||} [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$v(&)}]]
    dict set functions $cell [list $pin $expression]
  }
}
close $channel
if {![dict exists $functions sg13g2_nand2_1] || ![dict exists $functions sg13g2_mux2_1]} {
  error "no cell functions read from [lindex $::env(SLOW_LIB_FILES) 0]"
}

# ------------------------------------------------------------------------------
# Logic cone of the counter
# ------------------------------------------------------------------------------
# Every combinational cell between the register outputs and the D pins of
# DROPS, and the support of each of its nets (the register outputs it reads).
set cone [dict create]
set pending {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend pending [[$registers(drops$bit) findITerm D] getNet]
}
array set support {}
proc net_support {net} {
  global support
  set name [$net getName]
  if {[info exists support($name)]} {
    return $support($name)
  }
  set source [driver $net]
  set inst [expr {$source eq "NULL" ? "NULL" : [$source getInst]}]
  if {$inst eq "NULL" || ![dict exists $::functions [[$inst getMaster] getName]]} {
    set support($name) [list $name]
    return $support($name)
  }
  set names {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend names {*}[net_support [$iterm getNet]]
    }
  }
  set support($name) [lsort -unique $names]
  return $support($name)
}
while {[llength $pending]} {
  set pending [lassign $pending net]
  set source [driver $net]
  if {$source eq "NULL"} continue
  set inst [$source getInst]
  if {[dict exists $cone [$inst getName]] || ![dict exists $functions [[$inst getMaster] getName]]} continue
  dict set cone [$inst getName] $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
}
puts "Counter cone: [dict size $cone] cells"

# Value of a net for values of the register outputs (a dict by net name)
proc net_value {net values} {
  set name [$net getName]
  if {[dict exists $values $name]} {
    return [dict get $values $name]
  }
  set inst [[driver $net] getInst]
  lassign [dict get $::functions [[$inst getMaster] getName]] output expression
  array set v {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set v([[$iterm getMTerm] getName]) [net_value [$iterm getNet] $values]
    }
  }
  return [expr $expression ? 1 : 0]
}

# ------------------------------------------------------------------------------
# Operands
# ------------------------------------------------------------------------------
# The hold condition is ~clear_edge & &drops, where clear_edge =
# clear_strobe & ~clear_seen. Each bit enters the AND tree as a net of the
# cone that depends on that bit alone (P where it equals the bit, N where it
# equals its complement), or on it and the two clear registers (Pc where it
# equals the bit & ~clear_edge, Nc where it equals the complement of that).
set roi_net    [q_net roi_drop]
set strobe_net [[q_net clear_strobe] getName]
set seen_net   [[q_net clear_seen] getName]
set bit_of [dict create]
for {set bit 0} {$bit < 16} {incr bit} {
  dict set bit_of [[q_net drops$bit] getName] $bit
}
array set operands {}
set candidates [list {*}[lmap bit [lsort -integer [dict values $bit_of]] {q_net drops$bit}]]
dict for {name inst} $cone {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend candidates [$iterm getNet]
    }
  }
}
foreach net $candidates {
  set names [net_support $net]
  set bits [lmap name $names {expr {[dict exists $bit_of $name] ? [dict get $bit_of $name] : [continue]}}]
  if {[llength $bits] != 1} continue
  set others [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $names $strobe_net] $seen_net]
  if {[llength $others] != 1} continue
  set bit [lindex $bits 0]
  set kinds {P Pc N Nc}
  foreach pattern {0 1 2 3 4 5 6 7} {
    set values [dict create [[q_net drops$bit] getName] [expr {$pattern & 1}] \
                  $strobe_net [expr {($pattern >> 1) & 1}] $seen_net [expr {($pattern >> 2) & 1}]]
    set value [net_value $net $values]
    set data  [expr {$pattern & 1}]
    set open  [expr {!(($pattern >> 1) & 1) || (($pattern >> 2) & 1)}]
    set expected [dict create P $data Pc [expr {$data && $open}] N [expr {!$data}] Nc [expr {!($data && $open)}]]
    set kinds [lmap kind $kinds {expr {[dict get $expected $kind] == $value ? $kind : [continue]}}]
  }
  foreach kind $kinds {
    lappend operands($bit,$kind) $net
  }
}

proc operand {bit kind} {
  return [expr {[info exists ::operands($bit,$kind)] ? [lindex $::operands($bit,$kind) 0] : ""}]
}
for {set bit 0} {$bit < 16} {incr bit} {
  puts "Operands of bit $bit: [lmap kind {P N Pc Nc} {expr {[operand $bit $kind] eq "" ? [continue] : "$kind=[[operand $bit $kind] getName]"}}]"
}

# Cone pins that read roi_drop, which move to the gated net
set roi_pins {}
foreach iterm [$roi_net getITerms] {
  if {[$iterm isInputSignal] && [dict exists $cone [[$iterm getInst] getName]]} {
    lappend roi_pins $iterm
  }
}
if {![llength $roi_pins]} {
  error "roi_drop reaches no pin of the DROPS cone"
}

# Buffered copies of roi_drop that reach the cone move too; an inverted copy
# has no gated form among the spares.
foreach inst [dict values $cone] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [$iterm getNet] eq $roi_net} continue
    if {[net_support [$iterm getNet]] ne [list [$roi_net getName]]} continue
    if {[net_value [$iterm getNet] [dict create [$roi_net getName] 1]] != 1} {
      error "an inverted copy of roi_drop reaches [$inst getName]"
    }
    lappend roi_pins $iterm
  }
}
puts "roi_drop pins of the adder: [lmap iterm $roi_pins {concat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]"

# ------------------------------------------------------------------------------
# Spare clusters
# ------------------------------------------------------------------------------
# A cluster takes part only while every input of its gates is still on one of
# its own ties and no output is connected.
set gate_kinds {nand2 nor2 and2 or2 mux2 inv_a inv_b}
array set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_([a-z0-9_]+)$} [$inst getName] -> cluster kind] && $kind in $gate_kinds} {
    dict set clusters($cluster) $kind $inst
  }
}
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} { return 0 }
    } elseif {$net eq "NULL" || [set source [driver $net]] eq "NULL"
              || [[[$source getInst] getMaster] getName] ne "sg13g2_tielo"} {
      return 0
    }
  }
  return 1
}
set cluster_point [dict create]
foreach cluster [lsort -integer [array names clusters]] {
  set xs {}
  set ys {}
  set free 1
  dict for {kind inst} $clusters($cluster) {
    lassign [center $inst] x y
    lappend xs $x
    lappend ys $y
    set free [expr {$free && [spare_free $inst]}]
  }
  if {!$free || [dict size $clusters($cluster)] != [llength $gate_kinds]} continue
  dict set cluster_point $cluster [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
puts "Free spare clusters: [dict size $cluster_point]"

proc mean_point {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
set bit_point [dict create]
for {set bit 0} {$bit < 16} {incr bit} {
  dict set bit_point $bit [center $registers(drops$bit)]
}
set register_point [mean_point [dict values $bit_point]]
set roi_point [mean_point [lmap iterm $roi_pins {center [$iterm getInst]}]]

# The hub, which gates roi_drop, is the cluster nearest the adder's roi_drop
# pins. The other gates of the AND lie in the free clusters nearest the
# register, and each of them sends one net to the hub.
set by_roi [lsort -real -index 1 [lmap {cluster point} $cluster_point {list $cluster [distance $point $roi_point]}]]
set hub [lindex $by_roi 0 0]
set by_register [lsort -real -index 1 [lmap {cluster point} $cluster_point {
  expr {$cluster == $::hub ? [continue] : [list $cluster [distance $point $::register_point]]}}]]
puts [format "Hub: cluster %d, %.1f um from the roi_drop pins" $hub [lindex $by_roi 0 1]]

# clear_edge comes from the cfg_clk register through a hold buffer and
# reaches the adder last, so it enters the AND at the hub's last gate, on the
# Pc or Nc net that arrives first at slow. Its distance to the hub is counted
# at 1 ps per um, about what an x1 driver adds on Metal2 at slow.
set clear_leaf {}
set clear_time {}
for {set bit 0} {$bit < 16} {incr bit} {
  foreach kind {Pc Nc} {
    set net [operand $bit $kind]
    if {$net eq ""} continue
    set source [driver $net]
    set pin [get_pins "[[$source getInst] getName]/[[$source getMTerm] getName]"]
    set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    set time [expr {$arrival + 0.001 * [distance [center [$source getInst]] [dict get $cluster_point $hub]]}]
    if {$clear_time eq "" || $time < $clear_time} {
      set clear_leaf [list $bit [string index $kind 0] $net]
      set clear_time $time
    }
  }
}
if {![llength $clear_leaf]} {
  error "no net of the cone carries a bit and ~clear_edge"
}
lassign $clear_leaf clear_bit clear_polarity clear_net
puts [format "Clear term: %s (bit %d, %s), %.3f ns at slow with its way to the hub" [$clear_net getName] \
        $clear_bit $clear_polarity $clear_time]

# ------------------------------------------------------------------------------
# AND tree
# ------------------------------------------------------------------------------
# Operands are P (the AND of their bits) or N (its complement), and a bit
# with nets of both polarities is F until a gate binds it. A mux2 keeps one
# data pin on its tie: with A0 tied low it gives S & A1, with A1 tied low
# ~S & A0.
set forms {
  and2  {{P P P {A B} X}}
  nand2 {{P P N {A B} Y}}
  nor2  {{N N P {A B} Y}}
  or2   {{N N N {A B} X}}
  mux2  {{P P P {S A1} X} {N P P {S A0} X}}
  inv   {{P - N {A} Y} {N - P {A} Y}}
}

proc fits {polarity wanted} {
  return [expr {$polarity eq $wanted || $polarity eq "F"}]
}

# Steps that reduce the operands to one of the target polarity (P, N or any)
# with the gates given and at most the inverters given, or {} where none
# does. Steps: {leaf ID POLARITY}, {gate KIND PINS OUTPUT_PIN INPUT_IDS ID
# POLARITY} and last {result ID POLARITY}.
proc plan {items gates target inverters} {
  global forms memo
  set key [list [lsort [lmap item $items {lindex $item 1}]] [lsort $gates] $target $inverters]
  if {[info exists memo($key)]} {
    return {}
  }
  if {[llength $items] == 1} {
    lassign [lindex $items 0] id polarity
    if {$target eq "any" || [fits $polarity $target]} {
      set bound [expr {$polarity ne "F" ? $polarity : ($target eq "any" ? "P" : $target)}]
      set steps [expr {$polarity eq "F" ? [list [list leaf $id $bound]] : {}}]
      return [concat $steps [list [list result $id $bound]]]
    }
  }
  foreach kind [lsort -unique $gates] {
    if {$kind eq "inv" && !$inverters} continue
    set rest [lreplace $gates [lsearch $gates $kind] [lsearch $gates $kind]]
    foreach form [dict get $forms $kind] {
      lassign $form first second output pins output_pin
      set wanted [expr {$second eq "-" ? [list $first] : [list $first $second]}]
      foreach pick [expr {[llength $wanted] == 1 ? [lmap i [lsearch -all $items *] {list $i}]
                          : [concat {*}[lmap i [lsearch -all $items *] {lmap j [lsearch -all $items *] {
                              expr {$i == $j ? [continue] : [list $i $j]}}}]]}] {
        set binds {}
        set ids {}
        foreach index $pick polarity $wanted {
          lassign [lindex $items $index] id held
          if {![fits $held $polarity]} {
            set ids {}
            break
          }
          if {$held eq "F"} {
            lappend binds [list leaf $id $polarity]
          }
          lappend ids $id
        }
        if {![llength $ids]} continue
        set node n[incr ::node_count]
        set others {}
        for {set index 0} {$index < [llength $items]} {incr index} {
          if {$index ni $pick} {
            lappend others [lindex $items $index]
          }
        }
        set steps [plan [concat $others [list [list $node $output]]] $rest $target \
                     [expr {$inverters - ($kind eq "inv")}]]
        if {[llength $steps]} {
          return [concat $binds [list [list gate $kind $pins $output_pin $ids $node $output]] $steps]
        }
      }
    }
  }
  set memo($key) 1
  return {}
}

proc least_inverters {items gates target} {
  for {set inverters 0} {$inverters <= 2} {incr inverters} {
    array unset ::memo
    set steps [plan $items [concat $gates inv inv] $target $inverters]
    if {[llength $steps]} {
      return $steps
    }
  }
  return {}
}

proc leaf_items {bits} {
  set items {}
  foreach bit $bits {
    set positive [expr {[operand $bit P] ne ""}]
    set negative [expr {[operand $bit N] ne ""}]
    lappend items [list b$bit [expr {$positive && $negative ? "F" : ($positive ? "P" : "N")}]]
  }
  return $items
}

# Gates a tree needs for operands of the given polarities, or -1
proc tree_cost {polarities gates target} {
  global tree_costs
  set key [list [lsort $polarities] [lsort $gates] $target]
  if {![info exists tree_costs($key)]} {
    set items [lmap polarity $polarities {list x[incr ::node_count] $polarity}]
    set steps [least_inverters $items $gates $target]
    set tree_costs($key) [expr {[llength $steps] ? [llength [lsearch -all -index 0 $steps gate]] : -1}]
  }
  return $tree_costs($key)
}

# The hub's gates. The counter's adder reads roi_drop on the carry into bit 1
# and on the sum of bit 0. The carry's own gate already ANDs ~clear_edge, so
# the carry pin takes the gated copy without the clear term,
#
#     carry = roi_drop & ~&drops
#     sum   = roi_drop & ~(~clear_edge & &drops) = roi_drop & (clear_edge | ~&drops)
#
# and clear_edge, the latest input, reaches only the sum of bit 0 (design
# review, finding G1). The rest of the hub's gates form the AND of all 16
# bits, as P (&drops) where the carry gate is a mux2 (~S & A0) and as N where
# it is an and2. The hold gate ANDs the clear leaf into it, and the sum gate
# is the other of mux2 and and2. Each plan is {cost carry sum hold form
# clear_slot all_polarity gates}.
set gate_names {and2 mux2 nand2 nor2 or2}
proc hub_plans {polarities} {
  global forms gate_names clear_polarity
  set plans {}
  foreach {carry all sum hold} {mux2 P and2 N and2 N mux2 P} {
    set free [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $gate_names $carry] $sum]
    foreach kind $free {
      foreach form [dict get $forms $kind] {
        lassign $form first second output pins
        if {$output ne $hold || $second eq "-"} continue
        foreach {clear_slot all_slot} {0 1 1 0} {
          if {![fits $clear_polarity [lindex $form $clear_slot]] || [lindex $form $all_slot] ne $all} continue
          set gates [lsearch -all -inline -not -exact $free $kind]
          set cost [tree_cost $polarities $gates $all]
          if {$cost >= 0} {
            lappend plans [list [expr {$cost + 3}] $carry $sum $kind $form $clear_slot $all $gates]
          }
        }
      }
    }
  }
  return [lsort -integer -index 0 $plans]
}

# Cost of an assignment of bits to clusters: the spare gates it takes, then
# the wire from each bit's register to its cluster. The output polarity of
# each far cluster is chosen with the hub's tree. A cluster that can't hold
# its bits costs 1000 gates and 100 for each of its bits, so that the search
# moves bits out of it.
proc assignment_cost {assignment} {
  global hub bit_point cluster_point gate_names
  set length 0.0
  dict for {cluster bits} $assignment {
    foreach bit $bits {
      set length [expr {$length + [distance [dict get $bit_point $bit] [dict get $cluster_point $cluster]]}]
    }
  }
  set choices {{0 {}}}
  dict for {cluster bits} $assignment {
    if {$cluster == $hub || ![llength $bits]} continue
    set polarities [lmap item [leaf_items $bits] {lindex $item 1}]
    set next {}
    foreach target {P N} {
      set cost [tree_cost $polarities $gate_names $target]
      if {$cost < 0} continue
      foreach choice $choices {
        lassign $choice gates outputs
        lappend next [list [expr {$gates + $cost}] [concat $outputs [list $cluster $target]]]
      }
    }
    if {![llength $next]} {
      return [list [expr {1000 + 100 * [llength $bits]}] $length {} {}]
    }
    set choices $next
  }
  set best {}
  set hub_polarities [lmap item [leaf_items [dict get $assignment $hub]] {lindex $item 1}]
  foreach choice $choices {
    lassign $choice gates outputs
    set plans [hub_plans [concat $hub_polarities [dict values $outputs]]]
    if {![llength $plans]} continue
    set total [expr {$gates + [lindex $plans 0 0]}]
    if {![llength $best] || $total < [lindex $best 0]} {
      set best [list $total $length $outputs [lindex $plans 0]]
    }
  }
  return [expr {[llength $best] ? $best : [list [expr {1000 + 100 * [llength $hub_polarities]}] $length {} {}]}]
}

proc better {a b} {
  return [expr {[lindex $a 0] < [lindex $b 0] || ([lindex $a 0] == [lindex $b 0] && [lindex $a 1] < [lindex $b 1] - 1e-6)}]
}

# For two to four far clusters, the farthest cluster first takes the six
# bits nearest to it, the next the six nearest of those left, and the hub the
# rest. Bits are then moved and swapped while that saves a gate or wire.
set node_count 0
set plain_bits {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}
set best_cost {}
for {set count 2} {$count <= 4} {incr count} {
  set chosen [concat $hub [lmap pair [lrange $by_register 0 $count-1] {lindex $pair 0}]]
  set assignment [dict create]
  foreach cluster $chosen {
    dict set assignment $cluster {}
  }
  set left $plain_bits
  foreach cluster [lreverse [lrange $chosen 1 end]] {
    set ranked [lsort -real -index 1 [lmap bit $left {
      list $bit [distance [dict get $bit_point $bit] [dict get $cluster_point $cluster]]}]]
    set taken [lmap pair [lrange $ranked 0 5] {lindex $pair 0}]
    dict set assignment $cluster [lsort -integer $taken]
    set left [lmap bit $left {expr {$bit in $taken ? [continue] : $bit}}]
  }
  dict set assignment $hub $left
  set cost [assignment_cost $assignment]
  for {set pass 0} {$pass < 200} {incr pass} {
    set improved 0
    foreach from $chosen {
      foreach bit [dict get $assignment $from] {
        foreach to $chosen {
          if {$to == $from} continue
          set trial $assignment
          dict set trial $from [lsearch -all -inline -not -exact [dict get $assignment $from] $bit]
          dict set trial $to [lsort -integer [concat [dict get $assignment $to] $bit]]
          set trials [list $trial]
          foreach other [dict get $assignment $to] {
            set swap $trial
            dict set swap $to [lsearch -all -inline -not -exact [dict get $trial $to] $other]
            dict set swap $from [lsort -integer [concat [dict get $trial $from] $other]]
            lappend trials $swap
          }
          foreach candidate $trials {
            set candidate_cost [assignment_cost $candidate]
            if {[better $candidate_cost $cost]} {
              set assignment $candidate
              set cost $candidate_cost
              set improved 1
              break
            }
          }
          if {$improved} break
        }
        if {$improved} break
      }
      if {$improved} break
    }
    if {!$improved} break
  }
  puts [format "Far clusters %d: %d gates, %.0f um from registers to clusters" $count [lindex $cost 0] [lindex $cost 1]]
  if {![llength $best_cost] || [better $cost $best_cost]} {
    set best_cost $cost
    set best_assignment $assignment
  }
}
if {[lindex $best_cost 0] >= 1000} {
  error "no AND tree fits the spare clusters near the register"
}
set assignment $best_assignment
lassign $best_cost gate_count register_wire outputs hub_plan
lassign $hub_plan - hub_carry hub_sum hub_hold hub_form clear_slot all_polarity rest_gates
set far [lmap {cluster bits} $assignment {expr {$cluster == $hub || ![llength $bits] ? [continue] : $cluster}}]
puts [format "Assignment: %d gates, %.0f um from registers to clusters, %s" $gate_count $register_wire \
        [join [lmap {cluster bits} $assignment {concat "cluster $cluster: bits $bits"}] {; }]]

array set steps_of {}
set hub_items [leaf_items [dict get $assignment $hub]]
foreach cluster $far {
  set steps_of($cluster) [least_inverters [leaf_items [dict get $assignment $cluster]] $gate_names \
                            [dict get $outputs $cluster]]
  lappend hub_items [list c$cluster [dict get $outputs $cluster]]
}
set steps_of($hub) [least_inverters $hub_items $rest_gates $all_polarity]

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------
set net_of [dict create]
set used {}
proc spare_pin {inst pin net} {
  reconnect [$inst findITerm $pin] $net
}

# A gate's output gets a new net named after the gate.
proc spare_gate {inst pins nets output_pin} {
  foreach pin $pins net $nets {
    spare_pin $inst $pin $net
  }
  set output [new_net [$inst getName]_out]
  spare_pin $inst $output_pin $output
  lappend ::used $inst
  puts [format "Spare %-16s %-14s %s -> %s" [$inst getName] [[$inst getMaster] getName] \
          [lmap pin $pins net $nets {concat $pin=[$net getName]}] [$output getName]]
  return $output
}

proc leaf_net {id polarity} {
  global net_of
  if {![dict exists $net_of $id]} {
    dict set net_of $id [operand [string range $id 1 end] $polarity]
  }
  return [dict get $net_of $id]
}

proc realize {cluster} {
  global clusters net_of steps_of
  set inverters {inv_a inv_b}
  foreach step $steps_of($cluster) {
    switch [lindex $step 0] {
      leaf {
        lassign $step - id polarity
        leaf_net $id $polarity
      }
      gate {
        lassign $step - kind pins output_pin ids node polarity
        if {$kind eq "inv"} {
          set kind [lindex $inverters 0]
          set inverters [lrange $inverters 1 end]
        }
        set nets [lmap id $ids {leaf_net $id P}]
        dict set net_of $node [spare_gate [dict get $clusters($cluster) $kind] $pins $nets $output_pin]
      }
      result {
        lassign $step - id polarity
        return [leaf_net $id $polarity]
      }
    }
  }
}

# A far cluster whose output runs more than METAL_ECO_BUFFER_DISTANCE to the
# hub drives it through its own buffer (the cluster's buf), since an x1 gate
# on such a wire gave 0.69 to 0.77 ns of slew at slow (design review, G6).
set buffered {}
foreach cluster $far {
  set net [realize $cluster]
  set buffer [$block findInst spare_${cluster}_buf]
  set length [distance [dict get $cluster_point $cluster] [dict get $cluster_point $hub]]
  if {$length > $::env(METAL_ECO_BUFFER_DISTANCE)} {
    if {$buffer eq "NULL" || ![spare_free $buffer]} {
      error "cluster $cluster lies [format %.0f $length] um from the hub and has no free buffer"
    }
    set net [spare_gate $buffer {A} [list $net] X]
    lappend buffered $cluster
  }
  dict set net_of c$cluster $net
}
puts "Far cluster outputs driven by their cluster's buffer: $buffered"
set all_net [realize $hub]
lassign $hub_form - - - hold_pins hold_output
set hold_nets [expr {$clear_slot == 0 ? [list $clear_net $all_net] : [list $all_net $clear_net]}]
set hold_net [spare_gate [dict get $clusters($hub) $hub_hold] $hold_pins $hold_nets $hold_output]

# roi_drop & ~OPERAND as a mux2 (OPERAND of polarity P on S, A0 from
# roi_drop), roi_drop & OPERAND as an and2 (OPERAND of polarity N)
proc gate_roi {kind operand} {
  set inst [dict get $::clusters($::hub) $kind]
  if {$kind eq "mux2"} {
    return [spare_gate $inst {S A0} [list $operand $::roi_net] X]
  }
  return [spare_gate $inst {A B} [list $::roi_net $operand] X]
}
set carry_net [gate_roi $hub_carry $all_net]
set counted [gate_roi $hub_sum $hold_net]
puts "Gated roi_drop: [$counted getName] with the clear term ($hub_sum), [$carry_net getName] without it\
      ($hub_carry), [llength $used] spare gates"

# ------------------------------------------------------------------------------
# Checks of the gated nets and of the counter's next state
# ------------------------------------------------------------------------------
# States of the check: the corners of the hold condition and random counts,
# each with all eight values of roi_drop, clear_strobe and clear_seen.
set drops_names [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {[q_net drops$bit] getName}]
set states [list 65535 0 65534]
for {set bit 0} {$bit < 16} {incr bit} {
  lappend states [expr {65535 ^ (1 << $bit)}]
}
expr {srand(13)}
for {set index 0} {$index < 24} {incr index} {
  lappend states [expr {int(rand() * 65536)}]
}

# Value of a net for the values in value_of, from the cell functions
array set value_of {}
proc cone_value {net} {
  global value_of functions
  set name [$net getName]
  if {[info exists value_of($name)]} {
    return $value_of($name)
  }
  set source [driver $net]
  if {$source eq "NULL" || ![dict exists $functions [[[$source getInst] getMaster] getName]]} {
    error "net $name has neither a value nor a cell function"
  }
  set inst [$source getInst]
  lassign [dict get $functions [[$inst getMaster] getName]] output expression
  array set v {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      if {[$iterm getNet] eq "NULL"} {
        error "[$inst getName]/[[$iterm getMTerm] getName] is open"
      }
      set v([[$iterm getMTerm] getName]) [cone_value [$iterm getNet]]
    }
  }
  set value_of($name) [expr $expression ? 1 : 0]
  return $value_of($name)
}

proc set_values {state pattern} {
  global value_of
  array unset value_of
  set value_of([$::roi_net getName]) [expr {$pattern & 1}]
  set value_of($::strobe_net) [expr {($pattern >> 1) & 1}]
  set value_of($::seen_net) [expr {($pattern >> 2) & 1}]
  foreach name $::drops_names bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
    set value_of($name) [expr {($state >> $bit) & 1}]
  }
}

# Both gated nets against their functions
set mismatches 0
foreach state $states {
  foreach pattern {0 1 2 3 4 5 6 7} {
    set_values $state $pattern
    set roi [expr {$pattern & 1}]
    set clear [expr {(($pattern >> 1) & 1) && !(($pattern >> 2) & 1)}]
    if {[cone_value $counted] != ($roi && ($clear || $state != 65535))
        || [cone_value $carry_net] != ($roi && $state != 65535)} {
      incr mismatches
    }
  }
}
set cases [expr {8 * [llength $states]}]
if {$mismatches} {
  error "the gated nets differ from roi_drop & (clear_edge | ~&drops) and roi_drop & ~&drops in $mismatches of $cases cases"
}
puts "Gated roi_drop: [$counted getName] equal to roi_drop & (clear_edge | ~&drops),\
      [$carry_net getName] to roi_drop & ~&drops, in $cases cases"

# Next state of the counter, as a list of 16-bit words over the states, the
# patterns and every value of the other nets that the D pins read (the
# domain's reset)
set d_nets [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {[$registers(drops$bit) findITerm D] getNet}]
array unset support
set others {}
foreach net $d_nets {
  foreach name [net_support $net] {
    if {$name ni $drops_names && $name ni [list [$roi_net getName] $strobe_net $seen_net]} {
      lappend others $name
    }
  }
}
set others [lsort -unique $others]
if {[llength $others] > 4} {
  error "the counter's next state reads [llength $others] other nets: [join $others {, }]"
}
puts "Other nets that the counter's next state reads: [join $others {, }]"
proc next_words {} {
  set words {}
  foreach state $::states {
    foreach pattern {0 1 2 3 4 5 6 7} {
      for {set other 0} {$other < (1 << [llength $::others])} {incr other} {
        set_values $state $pattern
        foreach name $::others index [lsearch -all $::others *] {
          set ::value_of($name) [expr {($other >> $index) & 1}]
        }
        set word 0
        foreach net $::d_nets bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
          set word [expr {$word | ([cone_value $net] << $bit)}]
        }
        lappend words $word
      }
    }
  }
  return $words
}

# Every pin first takes the copy with the clear term, the function of the
# 1.3 RTL. That next state must equal the 1.3 count for some value of the
# other nets (reset inactive).
foreach iterm $roi_pins {
  reconnect $iterm $counted
}
set reference [next_words]
set combos [expr {1 << [llength $others]}]
set matching {}
for {set other 0} {$other < $combos} {incr other} {
  set index $other
  set equal 1
  foreach state $states {
    foreach pattern {0 1 2 3 4 5 6 7} {
      set roi [expr {$pattern & 1}]
      set clear [expr {(($pattern >> 1) & 1) && !(($pattern >> 2) & 1)}]
      set gated [expr {$roi && ($clear || $state != 65535)}]
      set expected [expr {$clear ? $gated : (($state + $gated) & 65535)}]
      if {[lindex $reference $index] != $expected} {
        set equal 0
      }
      incr index $combos
    }
  }
  if {$equal} {
    lappend matching $other
  }
}
if {![llength $matching]} {
  error "with the gated copy on every adder pin, the counter's next state is not the 1.3 count"
}

# Then each pin moves to the copy without the clear term where the next
# state stays the same on every case.
set carry_pins {}
foreach iterm $roi_pins {
  reconnect $iterm $carry_net
  if {[next_words] eq $reference} {
    lappend carry_pins $iterm
  } else {
    reconnect $iterm $counted
  }
}
if {![llength $carry_pins]} {
  error "no adder pin can take roi_drop & ~&drops"
}
if {[next_words] ne $reference} {
  error "the pins moved together change the counter's next state"
}
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
puts "Next state: the 1.3 count on [llength $reference] cases; pins on [$carry_net getName]:\
      [lmap iterm $carry_pins {pin_name $iterm}]; on [$counted getName]:\
      [lmap iterm $roi_pins {expr {$iterm in $carry_pins ? [continue] : [pin_name $iterm]}}]"

# ------------------------------------------------------------------------------
# Spare inventory
# ------------------------------------------------------------------------------
# Every spare cell but the ties, by cluster and kind: used where this change
# connected it, free where each input is still on a tie and the output is
# open, and taken where an earlier change holds it (design review, G8).
array set inventory {}
set kinds {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_([a-z0-9_]+)$} [$inst getName] -> cluster kind]} continue
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  set state [expr {$inst in $used ? "used" : ([spare_free $inst] ? "free" : "taken")}]
  lappend inventory($state,$kind) $cluster
  lappend kinds $kind
}
set kinds [lsort -unique $kinds]
set channel [open [report_file spare_inventory.rpt] w]
puts $channel "Spare cells after the DROPS change, by kind (scripts: metal_eco/metal_eco.tcl)"
puts $channel [format "%-8s %6s %6s %6s  %s" kind used free taken "clusters used"]
foreach kind $kinds {
  set counts [lmap state {used free taken} {
    expr {[info exists inventory($state,$kind)] ? [llength $inventory($state,$kind)] : 0}}]
  puts $channel [format "%-8s %6d %6d %6d  %s" $kind {*}$counts \
                   [expr {[info exists inventory(used,$kind)] ? [join [lsort -integer $inventory(used,$kind)] { }] : "-"}]]
}
puts $channel ""
puts $channel "Used: [join [lmap inst $used {concat [$inst getName] ([[$inst getMaster] getName])}] {, }]"
close $channel
set channel [open [report_file used_spares.txt] w]
foreach inst $used {
  puts $channel [$inst getName]
}
close $channel
set channel [open [report_file spare_inventory.rpt]]
puts [read $channel]
close $channel

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------
# No cell moves, so only the nets whose pins changed are routed again, and
# every clock net is held as it stands.
# The detailed router keeps to the same layers. It stops at any guide above
# its top layer (DRT-0155), and the untouched nets keep theirs, so every
# net that the change leaves and that has a wire or a guide above
# METAL_ECO_TOP_LAYER is held through the route as the clock nets are
# (eco/clock_wires.tcl): made special with exactly its shapes, its guides
# put aside, and given back unchanged afterwards, which release checks. The
# clock tree's net list is widened by them for that one route.
set top_level [[[$block getTech] findLayer $::env(METAL_ECO_TOP_LAYER)] getRoutingLevel]
proc above_top {layer} {
  return [expr {[$layer getRoutingLevel] > $::top_level
                || ([$layer getType] eq "CUT" && [[$layer getUpperLayer] getRoutingLevel] > $::top_level)}]
}
set held_upper {}
set pin_changed {}
set tree_nets [dict create]
foreach net [clock_tree_nets] {
  dict set tree_nets [$net getName] 1
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $tree_nets $name]} continue
  set state [list [net_pins $net] [concat {*}[lmap bterm [$net getBTerms] {pin_boxes $bterm}]]]
  if {![info exists pins_before($name)] || $pins_before($name) ne $state} {
    lappend pin_changed $net
    continue
  }
  set upper 0
  foreach guide [$net getGuides] {
    if {[above_top [$guide getLayer]]} {
      set upper 1
      break
    }
  }
  if {!$upper && [$net getWire] ne "NULL"} {
    lassign [wire_paths [$net getWire]] segments vias
    foreach segment $segments {
      if {[above_top [lindex $segment 0]]} {
        set upper 1
        break
      }
    }
    foreach via $vias {
      if {$upper} break
      set upper [above_top [[lindex $via 0] getTopLayer]]
    }
  }
  if {$upper} {
    lappend held_upper $net
  }
}
puts "Nets held for the route besides the clock nets, with wires or guides above $::env(METAL_ECO_TOP_LAYER):\
      [llength $held_upper]"
rename clock_tree_nets clock_nets_of_tree
proc clock_tree_nets {} {
  return [concat [clock_nets_of_tree] $::held_upper]
}

# The incremental global route does not keep to the layer range: in a trial
# it gave spare_12_buf_out a guide on Metal5. Before the detailed route,
# each changed net's guides above the top layer come down: a wire guide one
# level above it goes two levels down, to the layer of the same direction,
# and a via guide into that level one level down. A guide higher up fails
# the stage.
proc lower_guides {args} {
  set tech [[ord::get_db_block] getTech]
  set layer_at [dict create]
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      dict set layer_at [$layer getRoutingLevel] $layer
    }
  }
  set top $::top_level
  set lowered 0
  foreach net $::pin_changed {
    set guides [net_guides $net]
    set high [lmap saved $guides {expr {[above_top [lindex $saved 1]] ? $saved : [continue]}}]
    if {![llength $high]} continue
    set renewed {}
    foreach saved $guides {
      lassign $saved layer via_layer x1 y1 x2 y2 congested jumper on_term
      set level [$layer getRoutingLevel]
      set via_level [$via_layer getRoutingLevel]
      if {$via_level <= $top} {
        lappend renewed $saved
      } elseif {$level == $top + 1 && $via_level == $top + 1} {
        set down [dict get $layer_at [expr {$top - 1}]]
        lappend renewed [list $down $down $x1 $y1 $x2 $y2 $congested $jumper $on_term]
      } elseif {$level == $top && $via_level == $top + 1} {
        lappend renewed [list [dict get $layer_at [expr {$top - 1}]] $layer $x1 $y1 $x2 $y2 $congested $jumper $on_term]
      } else {
        error "[$net getName] has a guide on [$layer getName] to [$via_layer getName], which can't be lowered"
      }
    }
    $net clearGuides
    foreach saved [lreverse $renewed] {
      lassign $saved layer via_layer x1 y1 x2 y2 congested jumper on_term
      set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $on_term
    }
    incr lowered [llength $high]
    puts "Guides lowered below $::env(METAL_ECO_TOP_LAYER): [$net getName], [llength $high]"
  }
  puts "Guides lowered below $::env(METAL_ECO_TOP_LAYER): $lowered"
}
trace add execution detailed_route enter lower_guides
set grown [route_changes metal]
trace remove execution detailed_route enter lower_guides
rename clock_tree_nets {}
rename clock_nets_of_tree clock_tree_nets
if {[llength $grown]} {
  error "clock nets changed pins: $grown"
}
save_stage metal_eco_routed

# Wire of each net whose pins changed, longest first
set changed_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set state [list [net_pins $net] [concat {*}[lmap bterm [$net getBTerms] {pin_boxes $bterm}]]]
  if {![info exists pins_before($name)] || $pins_before($name) ne $state} {
    lappend changed_nets $net
  }
}

set channel [open [report_file pin_changes.txt] w]
foreach net $changed_nets {
  puts $channel [$net getName]
}
close $channel

# Centre-line length of a routed wire, from its segments
proc wire_length {net} {
  if {[$net getWire] eq "NULL"} {
    return 0.0
  }
  set length 0
  foreach segment [lindex [wire_paths [$net getWire]] 0] {
    lassign $segment layer x1 y1 x2 y2
    incr length [expr {max($x2 - $x1, $y2 - $y1) - min($x2 - $x1, $y2 - $y1)}]
  }
  return [um $length]
}
extract_at_corners metal_routed
set faults [read_results routed]

# ------------------------------------------------------------------------------
# Paths of the change
# ------------------------------------------------------------------------------
set channel [open [report_file metal_eco_paths.rpt] w]
foreach line $start_paths {
  puts $channel $line
}
foreach {tag selection} [list drops_d [list -to $drops_d] gated [list -through [get_nets [$counted getName]]] \
                             carry [list -through [get_nets [$carry_net getName]]]] {
  foreach corner {slow fast} {
    set setup [worst_slack $corner max $selection]
    set hold  [worst_slack $corner min $selection]
    puts $channel [format "%-20s %-4s setup %8.3f  hold %8.3f ns" $tag $corner $setup $hold]
    puts [format "New paths  %-20s %-4s setup %8.3f  hold %8.3f ns" $tag $corner $setup $hold]
    if {$setup < 0 || $hold < 0} {
      incr faults
    }
  }
}
foreach cluster $far {
  set net [dict get $net_of c$cluster]
  set setup [worst_slack slow max [list -through [get_nets [$net getName]]]]
  puts $channel [format "%-20s slow setup %8.3f ns" [$net getName] $setup]
}
close $channel
report_checks -to $drops_d -corner slow -fields {slew cap fanout} -digits 3 > [report_file metal_eco_worst_path.rpt]
report_checks -through [get_nets [$counted getName]] -corner slow -fields {slew cap fanout} -digits 3 \
  >> [report_file metal_eco_worst_path.rpt]
report_checks -through [get_nets [$carry_net getName]] -corner slow -fields {slew cap fanout} -digits 3 \
  >> [report_file metal_eco_worst_path.rpt]
# Length and slew at slow of every net whose pins changed. The nets that the
# spare gates drive are held to METAL_ECO_MAX_SLEW (design review, G6).
proc net_slew {net} {
  set slew 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    foreach property {slew_max_rise slew_max_fall} {
      set slew [expr {max($slew, [get_property $pin $property])}]
    }
  }
  return $slew
}
set rows {}
foreach net $changed_nets {
  lappend rows [list $net [wire_length $net] [driver $net] [net_slew $net]]
}
set channel [open [report_file metal_eco_wires.rpt] w]
puts $channel [format "%-28s %10s %9s  %-6s %s" net length_um slew_ns check driver]
set slow_nets 0
foreach row [lsort -real -decreasing -index 1 $rows] {
  lassign $row net length source slew
  set spare [expr {$source ne "NULL" && [$source getInst] in $used}]
  set verdict [expr {!$spare ? "-" : ($slew <= $::env(METAL_ECO_MAX_SLEW) ? "pass" : "FAIL")}]
  if {$verdict eq "FAIL"} {
    incr slow_nets
  }
  puts $channel [format "%-28s %10.1f %9.3f  %-6s %s" [$net getName] $length $slew $verdict \
                   [expr {$source eq "NULL" ? "-" : "[[$source getInst] getName] ([[[$source getInst] getMaster] getName])"}]]
}
puts $channel "spare gate outputs over $::env(METAL_ECO_MAX_SLEW) ns at slow: $slow_nets"
close $channel
puts "Spare gate outputs over $::env(METAL_ECO_MAX_SLEW) ns of slew at slow: $slow_nets"
incr faults $slow_nets

set channel [open [report_file metal_eco_nets.rpt] w]
close $channel
foreach inst $used {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      report_net -corner slow [[$iterm getNet] getName] >> [report_file metal_eco_nets.rpt]
    }
  }
}

# ------------------------------------------------------------------------------
# Hand-over to the finishing session
# ------------------------------------------------------------------------------
# The router keeps state from a route with held clock wires that makes a
# later repair_antennas in the same session stop (SIGSEGV in
# updateDirtyPAData), so the antenna check and the views run in a session of
# their own.
set channel [open [file join $::build_dir metal_eco_state.tcl] w]
puts $channel [list set ::faults $faults]
puts $channel [list set ::used_spares [lmap inst $used {$inst getName}]]
puts $channel [list set ::changed_nets [lmap net $changed_nets {$net getName}]]
puts $channel [list set ::hub $hub]
puts $channel [list set ::assignment $assignment]
puts $channel [list array set ::start_state [array get start_state]]
close $channel
