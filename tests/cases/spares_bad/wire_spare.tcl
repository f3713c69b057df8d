# ==============================================================================
# wire_spare.tcl   Base database copy with one spare register wired
# ==============================================================================
# Run as: SPARES_CASE=clock_tied SPARES_START=6_final.odb SPARES_OUT=folder/case
#         SPARES_CHAINS=scan_chains.rpt openroad -no_init -exit -threads 1 wire_spare.tcl
# Writes case.odb and case.v, links the start's parasitics as case.spef, and
# for on_chain writes the chain report with the spare as case_chains.rpt.

set case $::env(SPARES_CASE)
set cases {clock_tied clock_only off_chain on_chain}
if {$case ni $cases} {
  error "SPARES_CASE is $case, not one of $cases"
}
read_db $::env(SPARES_START)
set block [ord::get_db_block]

set flop [$block findInst spare_9_flop]
set gate [$block findInst spare_9_nand2]
if {$flop eq "NULL" || $gate eq "NULL"} {
  error "no spare cluster 9 in $::env(SPARES_START)"
}

# ------------------------------------------------------------------------------
# Chain report
# ------------------------------------------------------------------------------
set stream [open $::env(SPARES_CHAINS)]
set report [split [read $stream] \n]
close $stream
set chain_of {}
foreach line $report {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] == 5 && [string is integer [lindex $fields 0]] && [string is integer [lindex $fields 1]]} {
    dict set chain_of [lindex $fields 4] [lindex $fields 0]
  }
}

# ------------------------------------------------------------------------------
# Nearest register
# ------------------------------------------------------------------------------
# It lends its clock leaf, reset, scan enable and output. It is taken from
# chain 5 or 6, the two that are one flop short, so that the chains stay
# balanced when the spare joins one.
lassign [$flop getLocation] flop_x flop_y
set neighbor ""
set nearest  1e18
foreach inst [$block getInsts] {
  if {![dict exists $chain_of [$inst getName]] || [dict get $chain_of [$inst getName]] ni {5 6}} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
  if {$distance < $nearest} {
    set neighbor $inst
    set nearest  $distance
  }
}
if {$neighbor eq ""} {
  error "$::env(SPARES_CHAINS) lists no flop of chain 5 or 6 in $::env(SPARES_START)"
}
puts "wire_spare: [$flop getName] borrows from [$neighbor getName]"

proc net_of {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

# The functional ECO marks every spare dont_touch, which blocks a new
# connection, so the mark is lifted on the cells that change.
proc move {inst pin net} {
  set iterm [$inst findITerm $pin]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  puts "wire_spare: [$inst getName]/$pin on [$net getName]"
}

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------
# Data in from the neighbor's output and out to the spare NAND
if {$case ne "clock_only"} {
  move $flop D [net_of $neighbor Q]
  set output [odb::dbNet_create $block spare_9_flop_q]
  move $flop Q $output
  move $gate A $output
}

# Clock and reset as the neighbor's
if {$case ne "clock_tied"} {
  move $flop CLK [net_of $neighbor CLK]
}
if {$case in {off_chain on_chain}} {
  move $flop RESET_B [net_of $neighbor RESET_B]
}

# Into the chain just ahead of the neighbor
if {$case eq "on_chain"} {
  move $flop SCE [net_of $neighbor SCE]
  move $flop SCD [net_of $neighbor SCD]
  move $neighbor SCD $output
}

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------
set out $::env(SPARES_OUT)
file mkdir [file dirname $out]
write_db $out.odb
write_verilog $out.v -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
file delete $out.spef
file link -symbolic $out.spef [file normalize [file rootname $::env(SPARES_START)].spef]

# The spare joins the neighbor's chain in the copy of the report.
if {$case eq "on_chain"} {
  set chain    [dict get $chain_of [$neighbor getName]]
  set units    [$block getDbUnitsPerMicron]
  set position 0
  set stream [open ${out}_chains.rpt w]
  foreach line $report {
    set fields [regexp -all -inline {\S+} $line]
    lassign $fields first second third fourth fifth
    if {[llength $fields] == 5 && $first eq $chain && $second in {core_clk cfg_clk}} {
      set line [format "%-6s %-10s %6d %10s %9s" $first $second [expr {$third + 1}] $fourth $fifth]
    } elseif {$first eq "total"} {
      set line [format "%-6s %17d %10s" total [expr {$second + 1}] $third]
    } elseif {[llength $fields] == 5 && $first eq $chain && [string is integer $second]} {
      if {$fifth eq [$neighbor getName]} {
        puts $stream [format "%-6s %8d %9.1f %9.1f  %s" $chain $position [expr {double($flop_x) / $units}] \
                        [expr {double($flop_y) / $units}] [$flop getName]]
        incr position
      }
      set line [format "%-6s %8d %9s %9s  %s" $chain $position $third $fourth $fifth]
      incr position
    }
    puts $stream $line
  }
  close $stream
}
