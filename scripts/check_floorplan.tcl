# ==============================================================================
# check_floorplan.tcl   Placed database against the floorplan and scan plan
# ==============================================================================
# Run as: FLOORPLAN_DB=placed.odb FLOW_CONFIG=flow/config.mk
#         openroad -exit -no_init scripts/check_floorplan.tcl
# FLOORPLAN_REVISION=eco holds the pins to the ECO revision's sides.
# A DEF is read with the kit's LEFs in place of a database.

set utilization_limit 60.0
set ::failures 0

proc result {section ok text} {
  puts [format "%-5s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $section $text]
  if {!$ok} { incr ::failures }
}

proc finish {} {
  if {$::failures} {
    puts "check_floorplan: FAIL ($::failures)"
    exit 1
  }
  puts "check_floorplan: PASS"
  exit 0
}

proc microns {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

foreach name {FLOORPLAN_DB FLOW_CONFIG} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    result inputs 0 "$name must name an existing file"
    finish
  }
}

set revision base
if {[info exists ::env(FLOORPLAN_REVISION)] && $::env(FLOORPLAN_REVISION) ne ""} {
  set revision $::env(FLOORPLAN_REVISION)
}
if {$revision ni {base eco}} {
  result inputs 0 "FLOORPLAN_REVISION is $revision, not base or eco"
  finish
}

# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------
# Plain assignments of the settings file, with $(NAME) of earlier ones
# expanded. Lines that name TopMetal2 are collected apart.
set settings [dict create]
set top_metal2_lines {}
set handle [open $::env(FLOW_CONFIG)]
set number 0
while {[gets $handle line] >= 0} {
  incr number
  set text [string trim [lindex [split $line #] 0]]
  if {$text eq ""} continue
  if {[string match -nocase *TopMetal2* $text]} {
    lappend top_metal2_lines "$number: $text"
  }
  if {[regexp {^(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*)$} $text -> key value]} {
    while {[regexp {\$\(([A-Z0-9_]+)\)} $value -> inner]} {
      set replacement [expr {[dict exists $settings $inner] ? [dict get $settings $inner] : ""}]
      set value [string map [list "\$($inner)" $replacement] $value]
    }
    dict set settings $key [string trim $value]
  }
}
close $handle

proc setting {name} {
  if {![dict exists $::settings $name] || [dict get $::settings $name] eq ""} {
    result settings 0 "$name is not set in $::env(FLOW_CONFIG)"
    finish
  }
  return [dict get $::settings $name]
}

set sram_master [setting SRAM_NAME]
set halo_x      [setting SRAM_HALO_X_UM]
set halo_y      [setting SRAM_HALO_Y_UM]
set channel     [setting SRAM_CHANNEL_UM]

if {[file extension $::env(FLOORPLAN_DB)] eq ".def"} {
  set views $::env(FLOW_HOME)/platforms/[setting PLATFORM]/lef
  read_lef $views/sg13g2_tech.lef
  read_lef $views/sg13g2_stdcell.lef
  read_lef $views/$sram_master.lef
  read_def $::env(FLOORPLAN_DB)
} else {
  read_db $::env(FLOORPLAN_DB)
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  result inputs 0 "$::env(FLOORPLAN_DB) holds no block"
  finish
}
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_left   [microns [$die xMin]]
set die_bottom [microns [$die yMin]]
set die_right  [microns [$die xMax]]
set die_top    [microns [$die yMax]]
set core_left   [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right  [microns [$core xMax]]
set core_top    [microns [$core yMax]]

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
set cells      {}
set macros     {}
# Fill cells (CORE SPACER) are no part of the utilization, so the check reads
# a filled layout as it reads a placed one.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "Core %.2f x %.2f um, cells %.0f um2, macros %.0f um2" \
        [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $cell_area $macro_area]
result utilization [expr {[llength $cells] > 0 && $utilization <= $utilization_limit}] \
  [format "%.1f%% of the core (target 52%%, limit %.0f%%)" $utilization $utilization_limit]

# ------------------------------------------------------------------------------
# SRAM rows
# ------------------------------------------------------------------------------
# Pairs 2 and 0 lie north in R0, pairs 1 and 3 south in MX, the even bank of
# each pair flush with the west core edge and the odd one with the east edge.
set banks [dict create]
foreach inst $macros {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  if {[regexp {(?:^|[./])u_bank([0-7])[./]u_sram$} [$inst getName] -> index]} {
    dict set banks $index $inst
  }
}
result macros [expr {[dict size $banks] == 8 && [llength $macros] == 8}] \
  "[dict size $banks] bank SRAMs of 8, [llength $macros] macros in all"

set tolerance 0.01
set orientation_of {0 R0 1 MX 2 R0 3 MX}
foreach index [lsort [dict keys $banks]] {
  set inst [dict get $banks $index]
  set pair [expr {$index / 2}]
  set box  [$inst getBBox]
  set left  [microns [$box xMin]]
  set right [microns [$box xMax]]
  set expected [dict get $orientation_of $pair]
  set orient [$inst getOrient]
  result orientation [expr {$orient eq $expected}] "bank $index [$inst getName] is $orient, planned $expected"
  if {$index % 2 == 0} {
    result position [expr {abs($left - $core_left) < $tolerance}] \
      [format "bank %d west edge at %.2f um, core edge at %.2f um" $index $left $core_left]
  } else {
    result position [expr {abs($right - $core_right) < $tolerance}] \
      [format "bank %d east edge at %.2f um, core edge at %.2f um" $index $right $core_right]
  }
  if {![string match {*[FL]*} [$inst getPlacementStatus]]} {
    result position 0 "bank $index is [$inst getPlacementStatus], not fixed"
  }
}

# Rows from north to south: pair 2, channel, pair 0, lane strip, pair 1,
# channel, pair 3.
if {[dict size $banks] == 8} {
  foreach index {0 1 2 3 4 5 6 7} {
    set box [[dict get $banks $index] getBBox]
    dict set bottom_of $index [microns [$box yMin]]
    dict set top_of    $index [microns [$box yMax]]
  }
  foreach {west east} {0 1 2 3 4 5 6 7} {
    result position [expr {abs([dict get $bottom_of $west] - [dict get $bottom_of $east]) < $tolerance}] \
      "banks $west and $east share a row"
  }
  set north_channel [expr {[dict get $bottom_of 4] - [dict get $top_of 0]}]
  set south_channel [expr {[dict get $bottom_of 2] - [dict get $top_of 6]}]
  set strip         [expr {[dict get $bottom_of 0] - [dict get $top_of 2]}]
  result position [expr {abs([dict get $top_of 4] - $core_top) < $tolerance}] "pair 2 is flush with the north core edge"
  result position [expr {abs([dict get $bottom_of 6] - $core_bottom) < $tolerance}] "pair 3 is flush with the south core edge"
  result position [expr {abs($north_channel - $channel) < 1.0}] [format "north channel %.2f um, planned %s" $north_channel $channel]
  result position [expr {abs($south_channel - $channel) < 1.0}] [format "south channel %.2f um, planned %s" $south_channel $channel]
  result position [expr {$strip > 0}] [format "lane strip %.2f um between pairs 0 and 1" $strip]
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------
proc overlaps {box left bottom right top} {
  return [expr {[microns [$box xMin]] < $right && $left < [microns [$box xMax]] &&
                [microns [$box yMin]] < $top && $bottom < [microns [$box yMax]]}]
}

set in_halo {}
set in_gap  {}
if {[dict size $banks] == 8} {
  set gap_left   [microns [[[dict get $banks 4] getBBox] xMax]]
  set gap_right  [microns [[[dict get $banks 5] getBBox] xMin]]
  set gap_bottom [dict get $bottom_of 4]
  foreach inst $cells {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[overlaps $box $gap_left $gap_bottom $gap_right $core_top]} {
      lappend in_gap [$inst getName]
    }
    foreach sram [dict values $banks] {
      set sram_box [$sram getBBox]
      if {[overlaps $box [expr {[microns [$sram_box xMin]] - $halo_x}] [expr {[microns [$sram_box yMin]] - $halo_y}] \
                         [expr {[microns [$sram_box xMax]] + $halo_x}] [expr {[microns [$sram_box yMax]] + $halo_y}]]} {
        lappend in_halo [$inst getName]
        break
      }
    }
  }
  result keep-out [expr {![llength $in_halo]}] \
    "[llength $in_halo] cells in the SRAM halos ($halo_x x $halo_y um) [lrange $in_halo 0 4]"
  # The ECO revision places the result bus's buffers there.
  if {$revision eq "eco"} {
    result keep-out 1 [format "%d cells in the north end of the central gap, released for the result bus" [llength $in_gap]]
  } else {
    result keep-out [expr {![llength $in_gap]}] [format "%d cells in the north end of the central gap (%.2f-%.2f um across, above %.2f um) %s" \
      [llength $in_gap] $gap_left $gap_right $gap_bottom [lrange $in_gap 0 4]]
  }
}
set unplaced 0
foreach inst $cells { if {![$inst isPlaced]} { incr unplaced } }
result placement [expr {$unplaced == 0 && [llength $cells] > 0}] "$unplaced of [llength $cells] cells unplaced"

# ------------------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------------------
# Each group must lie wholly on its edge. Clocks and resets sit within 50 um
# of the south center. The ECO revision moves res_* to the west half of the
# north edge and keeps every other pin.
set center [expr {($core_left + $core_right) / 2}]
set die_center [expr {($die_left + $die_right) / 2}]
set result_edge [expr {$revision eq "eco" ? "north_west" : "east"}]
set groups [subst {
  pix_*        west
  res_*        $result_edge
  csr_*        south
  scan_*       south
  test_mode    south
  core_clk     center
  cfg_clk      center
  core_rst_n   center
  cfg_rst_n    center
}]
set side_of {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  set pins [$bterm getBPins]
  if {![llength $pins] || [$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    dict set side_of $name unplaced
    continue
  }
  set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
  if {[microns [$box xMin]] <= $die_left + $tolerance} {
    set side west
  } elseif {[microns [$box xMax]] >= $die_right - $tolerance} {
    set side east
  } elseif {[microns [$box yMax]] >= $die_top - $tolerance} {
    set side [expr {$revision eq "eco" && $x < $die_center ? "north_west" : "north"}]
  } elseif {[microns [$box yMin]] <= $die_bottom + $tolerance} {
    set side [expr {abs($x - $center) <= 50.0 ? "center" : "south"}]
  } else {
    set side inside
  }
  dict set side_of $name $side
}
foreach {pattern edge} $groups {
  set total 0
  set wrong {}
  dict for {name side} $side_of {
    if {![string match $pattern $name]} continue
    incr total
    if {$side ne $edge && !($edge eq "south" && $side eq "center")} {
      lappend wrong "$name:$side"
    }
  }
  result pins [expr {$total > 0 && ![llength $wrong]}] \
    "$pattern: $total pins, [llength $wrong] off the $edge edge [lrange $wrong 0 4]"
}
set north {}
if {$revision eq "eco"} {
  dict for {name side} $side_of {
    if {$side in {north north_west} && ![string match res_* $name]} { lappend north $name }
  }
  result pins [expr {![llength $north]}] "[llength $north] pins other than res_* on the north edge [lrange $north 0 4]"

  # North edge order, west to east, as eco/north_pins.txt lists it
  set order_file eco/north_pins.txt
  if {[info exists ::env(FLOORPLAN_PIN_ORDER)]} { set order_file $::env(FLOORPLAN_PIN_ORDER) }
  set order {}
  if {[file exists $order_file]} {
    set channel [open $order_file]
    foreach line [split [read $channel] \n] {
      set line [string trim $line]
      if {[llength $line] == 1 && [string match res_* $line]} { lappend order $line }
    }
    close $channel
  }
  set result_pins [llength [lsearch -all [dict keys $side_of] res_*]]
  set previous -1e9
  set misplaced {}
  foreach name $order {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      lappend misplaced "$name:missing"
      continue
    }
    set box [$bterm getBBox]
    set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
    if {$x <= $previous} { lappend misplaced "$name:[format %.2f $x]" }
    set previous $x
  }
  result pins [expr {[llength $order] == $result_pins && $result_pins > 0 && ![llength $misplaced]}] \
    "north edge order: [llength $order] of $result_pins res_* pins listed in $order_file, [llength $misplaced] out of order [lrange $misplaced 0 4]"
} else {
  dict for {name side} $side_of { if {$side eq "north"} { lappend north $name } }
  result pins [expr {![llength $north]}] "[llength $north] pins on the north edge [lrange $north 0 4]"
}

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# An unused spare has a tie cell on every input pin and no load on any output.
# The test reads connections alone, so a spare that a metal-only change takes
# into the logic is checked as logic. An open input counts as used, because no
# cell of the kit may float one.
proc tie_master {master} {
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] ne "OUTPUT"} { return 0 }
    incr outputs
  }
  return [expr {$outputs > 0}]
}

proc tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return 0 }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [tie_master [[$other getInst] getMaster]]} { return 1 }
  }
  return 0
}

proc loaded {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return 0 }
  if {[llength [$net getBTerms]]} { return 1 }
  foreach other [$net getITerms] {
    if {[$other isInputSignal]} { return 1 }
  }
  return 0
}

proc unused {inst} {
  set inputs  0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      incr outputs
      if {[loaded $iterm]} { return 0 }
    } else {
      incr inputs
      if {![tied $iterm]} { return 0 }
    }
  }
  return [expr {$inputs > 0 && $outputs > 0}]
}

set unused_cells {}
set spare_kinds  {}
foreach inst $cells {
  if {[unused $inst]} {
    dict set unused_cells [$inst getName] 1
    dict incr spare_kinds [[$inst getMaster] getName]
  }
}
set spare_ties 0
foreach inst $cells {
  if {![tie_master [$inst getMaster]]} continue
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[llength [[$iterm getNet] getBTerms]]} { lappend loads "" }
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isInputSignal]} { lappend loads [[$other getInst] getName] }
    }
  }
  set held 1
  foreach load $loads {
    if {![dict exists $unused_cells $load]} { set held 0 }
  }
  if {$held && [llength $loads]} { incr spare_ties }
}
set kinds {}
foreach kind [lsort [dict keys $spare_kinds]] {
  lappend kinds "[dict get $spare_kinds $kind] $kind"
}
set kinds [expr {[llength $kinds] ? " ([join $kinds {, }])" : ""}]
puts [format "NOTE  %-14s %d unused spare cells%s, %d tie cells that hold only them" \
        spares [dict size $unused_cells] $kinds $spare_ties]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# The port behind a pin, through buffers, inverters and clock gates.
proc root_port {iterm} {
  for {set step 0} {$step < 64} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set iterm ""
    foreach input {CLK A} {
      if {[$inst findITerm $input] ne "NULL"} { set iterm [$inst findITerm $input]; break }
    }
    if {$iterm eq ""} { return "" }
  }
  return ""
}

# The SCD pins and ports that a net reaches, through buffers and delay cells.
proc scan_loads {net} {
  set data {}
  set ports {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] { lappend ports [$bterm getName] }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend data $inst
      } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return [list $data $ports]
}

# A flip-flop is one of the kit's sg13g2_df* and sg13g2_sdf* cells, or any
# other sequential cell but the clock gates. A scan flop is an sg13g2_sdf*
# cell with SCE on scan_en. Unused spare registers are counted apart.
set flops {}
set plain {}
set loose_enable {}
set loose_clock {}
set spare_flops 0
foreach inst $cells {
  set master [$inst getMaster]
  set flop [regexp {^sg13g2_s?df} [$master getName]]
  if {!$flop && (![$master isSequential] || [string match *gcp* [$master getName]])} continue
  if {[dict exists $unused_cells [$inst getName]]} {
    incr spare_flops
    continue
  }
  lappend flops $inst
  if {![string match sg13g2_sdf* [$master getName]]} {
    lappend plain [$inst getName]
    continue
  }
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL" || [root_port $enable] ne "scan_en"} {
    lappend loose_enable [$inst getName]
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [root_port $clock] ni {core_clk cfg_clk}} {
    lappend loose_clock [$inst getName]
  }
}
result scan [expr {[llength $flops] > 0 && ![llength $plain]}] \
  "[llength $flops] flip-flops, [llength $plain] not scan flops [lrange $plain 0 4]"
result scan [expr {![llength $loose_enable]}] \
  "[llength $loose_enable] scan flops with SCE not driven from scan_en [lrange $loose_enable 0 4]"
result scan [expr {![llength $loose_clock]}] \
  "[llength $loose_clock] scan flops with CLK not driven from core_clk or cfg_clk [lrange $loose_clock 0 4]"
if {$spare_flops} {
  puts [format "NOTE  %-14s %d unused spare registers, on no chain" scan $spare_flops]
}

set missing {}
foreach port {scan_in scan_out} {
  for {set chain 0} {$chain < 8} {incr chain} {
    if {[$block findBTerm "$port\[$chain\]"] eq "NULL"} { lappend missing "$port\[$chain\]" }
  }
}
result scan [expr {![llength $missing]}] "[llength $missing] of 16 scan ports missing $missing"

# Chains: from each scan_in through Q to SCD to its scan_out. Before
# stitching every SCD is tied low and there is nothing to trace.
set stitched 0
foreach inst $flops {
  set data [$inst findITerm SCD]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
  foreach other [[$data getNet] getITerms] {
    if {[$other isOutputSignal] && ![string match *tie* [[[$other getInst] getMaster] getName]]} { set stitched 1 }
  }
  if {[llength [[$data getNet] getBTerms]]} { set stitched 1 }
  if {$stitched} break
}
if {!$stitched} {
  result chains 1 "not stitched yet, every SCD is tied"
} else {
  set on_chain 0
  set chained {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set out  [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL" || $out eq "NULL"} continue
    set net [$port getNet]
    set clocks {}
    set length 0
    set ended 0
    set broken ""
    while {$length <= [llength $flops]} {
      lassign [scan_loads $net] data ports
      if {[lsearch -exact $ports [$out getName]] >= 0} { set ended 1; break }
      if {[llength $data] != 1} {
        set broken " and forks or stops after $length flops"
        break
      }
      set next [lindex $data 0]
      dict set chained [$next getName] 1
      incr length
      lappend clocks [root_port [$next findITerm CLK]]
      set net [[$next findITerm Q] getNet]
    }
    set clocks [lsort -unique $clocks]
    incr on_chain $length
    result chains [expr {$ended && $length > 0 && [llength $clocks] == 1 && [lindex $clocks 0] ne ""}] \
      "chain $chain: $length flops, clocks {$clocks}, [expr {$ended ? "ends" : "does not end"}] at scan_out\[$chain\]$broken"
  }
  set off_chain {}
  foreach inst $flops {
    if {![dict exists $chained [$inst getName]]} { lappend off_chain [$inst getName] }
  }
  result chains [expr {$on_chain == [llength $flops] && ![llength $off_chain]}] \
    "$on_chain of [llength $flops] flip-flops on a chain, [llength $off_chain] on none [lrange $off_chain 0 4]"
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
set top_layer [setting MAX_ROUTING_LAYER]
result layers [expr {$top_layer eq "Metal5"}] "MAX_ROUTING_LAYER is $top_layer, planned Metal5"
result layers [expr {![llength $top_metal2_lines]}] \
  "[llength $top_metal2_lines] settings name TopMetal2 [lrange $top_metal2_lines 0 2]"

set metal5 [$tech findLayer Metal5]
set top_metal2 [$tech findLayer TopMetal2]
set database_top [$block getMaxRoutingLayer]
if {$database_top < 0 && [file extension $::env(FLOORPLAN_DB)] eq ".def"} {
  result layers 1 "a DEF holds no routing layer range, the settings alone are checked"
} else {
  result layers [expr {$database_top > 0 && $database_top <= [$metal5 getRoutingLevel]}] \
    "database routing layers end at level $database_top, Metal5 is [$metal5 getRoutingLevel]"
}

set shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {[$wire isVia]} {
        set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
        if {$via ne "NULL" && ([$via getTopLayer] eq $top_metal2 || [$via getBottomLayer] eq $top_metal2)} { incr shapes }
      } elseif {$layer eq $top_metal2} {
        incr shapes
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $top_metal2} { incr shapes }
    }
  }
}
result layers [expr {$shapes == 0}] "$shapes shapes of the block on TopMetal2"

finish
