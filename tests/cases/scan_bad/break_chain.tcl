#!/usr/bin/env tclsh
# ==============================================================================
# break_chain.tcl   Broken scan chain netlists for the shift check
# ==============================================================================
# Usage: tclsh break_chain.tcl cut|swap|mix|sce CHAIN_REPORT NETLIST OUTPUT
#   cut    ties the scan input of the middle flop of chain 3 low
#   swap   swaps the scan inputs of two flops at one position of chains 1
#          and 2, which keeps every length and crosses their patterns
#   mix    does the same to chains 0 and 7, which puts a cfg_clk flop into
#          a core_clk chain and a core_clk flop into chain 7
#   sce    ties the SCE pin of the fitter's tree clock gate low, so the gate
#          follows its functional enable in shift, as the mutant with an
#          inverted SCE does when the fitter is idle
if {[llength $argv] != 4 || [lindex $argv 0] ni {cut swap mix sce}} {
  puts stderr "usage: tclsh break_chain.tcl cut|swap|mix|sce CHAIN_REPORT NETLIST OUTPUT"
  exit 2
}
lassign $argv mode report_path netlist_path output_path

# ------------------------------------------------------------------------------
# Chain members
# ------------------------------------------------------------------------------
set report [open $report_path]
set listing 0
while {[gets $report line] >= 0} {
  if {[lrange $line 0 1] eq {chain position}} {
    set listing 1
  } elseif {$listing && [llength $line] == 5} {
    lassign $line chain position x y name
    lappend members($chain) [string map {\\ {}} $name]
  }
}
close $report

# The flop at the middle of the shorter chain, and the flop at the same
# position of the other
proc middle_flops {args} {
  global members
  set position {}
  foreach chain $args {
    if {![info exists members($chain)]} {
      error "the report lists no members of chain $chain"
    }
    lappend position [expr {[llength $members($chain)] / 2}]
  }
  set position [tcl::mathfunc::min {*}$position]
  return [lmap chain $args {lindex $members($chain) $position}]
}

switch $mode {
  cut  { set victims [middle_flops 3] }
  swap { set victims [middle_flops 1 2] }
  mix  { set victims [middle_flops 0 7] }
  sce  { set victims {u_fitter.u_tree_gate.u_cell} }
}

# ------------------------------------------------------------------------------
# Netlist edit
# ------------------------------------------------------------------------------
set input [open $netlist_path]
set lines [split [read $input] \n]
close $input

set instance ""
set found {}
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {^\s*\w+\s+\\?(\S+)\s+\(} $line -> name]} {
    set instance [string map {\\ {}} $name]
  }
  set pin [expr {$mode eq "sce" ? "SCE" : "SCD"}]
  if {$instance in $victims && [regexp "\\.$pin\\((\[^)\]*)\\)" $line -> net]} {
    dict set found $instance [list $index $net]
  }
}
if {[dict size $found] != [llength $victims]} {
  error "found [dict keys $found] of $victims in $netlist_path"
}

if {$mode eq "cut"} {
  lassign [dict get $found [lindex $victims 0]] index net
  lset lines $index [string map [list ".SCD($net)" ".SCD(1'b0)"] [lindex $lines $index]]
} elseif {$mode eq "sce"} {
  lassign [dict get $found [lindex $victims 0]] index net
  lset lines $index [string map [list ".SCE($net)" ".SCE(1'b0)"] [lindex $lines $index]]
} else {
  lassign [dict get $found [lindex $victims 0]] first first_net
  lassign [dict get $found [lindex $victims 1]] second second_net
  lset lines $first  [string map [list ".SCD($first_net)" ".SCD($second_net)"] [lindex $lines $first]]
  lset lines $second [string map [list ".SCD($second_net)" ".SCD($first_net)"] [lindex $lines $second]]
}

set output [open $output_path w]
puts -nonewline $output [join $lines \n]
close $output
puts "$mode: [join $victims {, }]"
