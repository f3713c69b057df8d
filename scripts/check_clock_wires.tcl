# ==============================================================================
# check_clock_wires.tcl   Clock net wires of a revision against its start
# ==============================================================================
# Run as: CLOCK_WIRES_START=start.odb CLOCK_WIRES_REVISION=revised.odb
#         openroad -no_init -exit -threads 1 scripts/check_clock_wires.tcl
# CLOCK_WIRES_GROW lists nets that may gain shapes but lose none.
# CLOCK_WIRES_REPORT names a file that takes every removed and added shape.

set clock_ports {core_clk cfg_clk}
set tree_cells  {sg13g2_buf_* sg13g2_inv_* sg13g2_*lgcp_*}
set ::failures 0

proc result {ok text} {
  puts [format "%-5s %s" [expr {$ok ? "PASS" : "FAIL"}] $text]
  if {!$ok} { incr ::failures }
}

proc finish {} {
  if {$::failures} {
    puts "check_clock_wires: FAIL ($::failures)"
    exit 1
  }
  puts "check_clock_wires: PASS"
  exit 0
}

proc microns {dbu} {
  return [format %.3f [expr {$dbu / double($::units)}]]
}

foreach name {CLOCK_WIRES_START CLOCK_WIRES_REVISION} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    result 0 "$name must name an existing database"
    finish
  }
}
# Names are compared without their escapes, so a listed name may be written
# either way (g_lane[9] or g_lane\[9\]).
proc plain {name} {
  return [string map {\\ {}} $name]
}

set grow_nets {}
if {[info exists ::env(CLOCK_WIRES_GROW)]} {
  foreach name [regexp -all -inline {\S+} $::env(CLOCK_WIRES_GROW)] {
    lappend grow_nets [plain $name]
  }
}

# ------------------------------------------------------------------------------
# Databases
# ------------------------------------------------------------------------------
# Each database gets a session database of its own, so both stay open.
proc open_block {label path} {
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    result 0 "$label: $path can't be read ($message)"
    finish
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    result 0 "$label: $path holds no block"
    finish
  }
  set block [$chip getBlock]
  set tech  [$db getTech]

  # Layers, vias and width rules by the ids that the wire encoding holds
  foreach layer [$tech getLayers] {
    set ::layer_of($tech,[$layer getId]) $layer
  }
  foreach via [$tech getVias] {
    set ::tech_via_of($tech,[$via getId]) $via
  }
  foreach via [$block getVias] {
    set ::block_via_of($block,[$via getId]) $via
  }
  # A rule's layer rules are read layer by layer: getLayerRules takes an
  # output list that Tcl can't pass.
  foreach rule [$tech getNonDefaultRules] {
    foreach layer [$tech getLayers] {
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule ne "NULL"} {
        set ::tech_rule_of($tech,[$layer_rule getId]) $layer_rule
      }
    }
  }
  foreach rule [$block getNonDefaultRules] {
    foreach layer [$tech getLayers] {
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule ne "NULL"} {
        set ::block_rule_of($block,[$layer_rule getId]) $layer_rule
      }
    }
  }
  return $block
}

set start_block    [open_block start $::env(CLOCK_WIRES_START)]
set revision_block [open_block revision $::env(CLOCK_WIRES_REVISION)]
set units [$start_block getDbUnitsPerMicron]
if {[$revision_block getDbUnitsPerMicron] != $units} {
  result 0 "database units differ: $units and [$revision_block getDbUnitsPerMicron] a micron"
  finish
}

# ------------------------------------------------------------------------------
# Clock nets
# ------------------------------------------------------------------------------
# The tree is traced from the clock ports through buffers, inverters and
# clock gates, and every net marked CLOCK is added to it.
proc tree_cell {inst} {
  set master [[$inst getMaster] getName]
  foreach pattern $::tree_cells {
    if {[string match $pattern $master]} { return 1 }
  }
  return 0
}

proc clock_nets {label block} {
  set nets  [dict create]
  set queue {}
  foreach port $::clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      result 0 "$label: no clock port $port"
      continue
    }
    lappend queue [$bterm getNet]
  }

  set sinks 0
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[tree_cell $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        incr sinks
      }
    }
  }
  set traced [dict size $nets]

  set marked 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    incr marked
    dict set nets [$net getName] $net
  }

  set total [dict size $nets]
  result [expr {$total > 0 && $sinks > 0}] \
    "$label: $total clock nets ($traced traced from $::clock_ports, $marked marked CLOCK), $sinks clock pins of registers and SRAMs"
  return $nets
}

set start_nets    [clock_nets start $start_block]
set revision_nets [clock_nets revision $revision_block]
if {![dict size $start_nets] || ![dict size $revision_nets]} {
  finish
}

# ------------------------------------------------------------------------------
# Wire shapes
# ------------------------------------------------------------------------------
# The encoded wire is read opcode by opcode as odb's own shape iterator reads
# it, because the path iterator skips patches (RECT) and the decoder's patch
# offsets can't be read from Tcl. Each shape becomes a key of its layer and
# rectangle, or of its via name and place, with a count.
proc segment {x1 y1 ext1 has1 x2 y2 ext2 has2 half} {
  set end1 [expr {$has1 ? $ext1 : $half}]
  set end2 [expr {$has2 ? $ext2 : $half}]
  if {$x1 == $x2 && $y1 == $y2} {
    return [list [expr {$x1 - $half}] [expr {$y1 - $half}] [expr {$x1 + $half}] [expr {$y1 + $half}]]
  }
  if {$x1 == $x2} {
    if {$y2 > $y1} {
      return [list [expr {$x1 - $half}] [expr {$y1 - $end1}] [expr {$x1 + $half}] [expr {$y2 + $end2}]]
    }
    return [list [expr {$x1 - $half}] [expr {$y2 - $end2}] [expr {$x1 + $half}] [expr {$y1 + $end1}]]
  }
  if {$y1 == $y2} {
    if {$x2 > $x1} {
      return [list [expr {$x1 - $end1}] [expr {$y1 - $half}] [expr {$x2 + $end2}] [expr {$y1 + $half}]]
    }
    return [list [expr {$x2 - $end2}] [expr {$y1 - $half}] [expr {$x1 + $end1}] [expr {$y1 + $half}]]
  }
  # A diagonal is kept by its end points.
  return [list $x1 $y1 $x2 $y2]
}

proc add_shape {key box} {
  upvar 1 shapes shapes
  dict incr shapes $key
  set ::box_of($key) $box
}

proc wire_shapes {block net} {
  set shapes [dict create]
  set tech [[$block getDb] getTech]

  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set length [$wire length]
    set index  0
    set layer  ""
    set half   0
    set has_width 0
    set points 0
    set prev_x 0
    set prev_y 0
    set prev_ext 0
    set has_prev_ext 0
    while {$index < $length} {
      set opcode  [$wire getOpcode $index]
      set operand [$wire getData $index]
      set first $index
      incr index
      switch -- [expr {$opcode & 0x1f}] {
        0 - 1 - 13 {
          set layer $::layer_of($tech,$operand)
          set half  [expr {[$layer getWidth] >> 1}]
          set points 0
        }
        2 {
          lassign [$wire getCoord $operand] prev_x prev_y
          set layer $layer_after($operand)
          set half  [expr {[$layer getWidth] >> 1}]
          set prev_ext 0
          set has_prev_ext 0
          set points 0
        }
        3 {
          if {$opcode & 0x80} {
            set rule $::block_rule_of($block,$operand)
          } else {
            set rule $::tech_rule_of($tech,$operand)
          }
          set half [expr {[$rule getWidth] >> 1}]
          set has_width 1
        }
        4 - 5 {
          if {($opcode & 0x1f) == 4} {
            set x $operand
            if {$points == 0} {
              set opcode [$wire getOpcode $index]
              set y [$wire getData $index]
              incr index
            } else {
              set y $prev_y
            }
          } else {
            set x $prev_x
            set y $operand
          }
          set ext 0
          set has_ext 0
          if {$opcode & 0x80} {
            set ext [$wire getData $index]
            set has_ext 1
            incr index
          }
          if {[incr points] > 1} {
            set box [segment $prev_x $prev_y $prev_ext $has_prev_ext $x $y $ext $has_ext $half]
            add_shape "wire [$layer getName] $box" $box
          }
          set prev_x $x
          set prev_y $y
          set prev_ext $ext
          set has_prev_ext $has_ext
        }
        6 {
          incr points
          if {$opcode & 0x80} {
            set prev_ext $operand
            set has_prev_ext 1
          } elseif {$has_prev_ext} {
            set prev_ext 0
            set has_prev_ext 0
          } elseif {$points > 1} {
            set box [segment $prev_x $prev_y 0 0 $prev_x $prev_y 0 0 $half]
            add_shape "wire [$layer getName] $box" $box
          }
        }
        7 - 8 {
          if {($opcode & 0x1f) == 7} {
            set via $::block_via_of($block,$operand)
          } else {
            set via $::tech_via_of($tech,$operand)
          }
          set layer [expr {$opcode & 0x80 ? [$via getTopLayer] : [$via getBottomLayer]}]
          if {!$has_width} {
            set half [expr {[$layer getWidth] >> 1}]
          }
          set prev_ext 0
          set has_prev_ext 0
          set box [list $prev_x $prev_y $prev_x $prev_y]
          set bounds [$via getBBox]
          if {$bounds ne "NULL"} {
            set box [list [expr {$prev_x + [$bounds xMin]}] [expr {$prev_y + [$bounds yMin]}] \
                          [expr {$prev_x + [$bounds xMax]}] [expr {$prev_y + [$bounds yMax]}]]
          }
          add_shape "via [$via getName] $prev_x $prev_y" $box
        }
        14 {
          set offsets [list $operand]
          for {set k 0} {$k < 3} {incr k} {
            lappend offsets [$wire getData $index]
            incr index
          }
          lassign $offsets left bottom right top
          set box [list [expr {$prev_x + $left}] [expr {$prev_y + $bottom}] \
                        [expr {$prev_x + $right}] [expr {$prev_y + $top}]]
          add_shape "patch [$layer getName] $box" $box
        }
        9 - 10 - 11 - 12 - 15 - 16 - 17 {}
        default {
          error "[$net getName]: opcode $opcode at $index is not known"
        }
      }
      for {set k $first} {$k < $index} {incr k} {
        set layer_after($k) $layer
      }
    }
  }

  # Special wires, which clock nets normally don't have
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      if {[$sbox isVia]} {
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        add_shape "special_via [$via getName] $box" $box
      } else {
        add_shape "special [[$sbox getTechLayer] getName] $box" $box
      }
    }
  }
  return $shapes
}

proc net_shapes {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    return [dict create]
  }
  return [wire_shapes $block $net]
}

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------
set names [lsort -dictionary -unique [concat [dict keys $start_nets] [dict keys $revision_nets]]]
set report {}
set changed {}
set unrouted {}
set grown  [dict create]
set shrunk [dict create]
foreach name $names {
  if {[catch {
    set before [net_shapes $start_block $name]
    set after  [net_shapes $revision_block $name]
  } message]} {
    result 0 "$name: wire can't be decoded ($message)"
    continue
  }
  if {[dict exists $start_nets $name] && ![dict size $before]} {
    lappend unrouted $name
  }

  set removed {}
  set added   {}
  dict for {key count} $before {
    set left [expr {[dict exists $after $key] ? [dict get $after $key] : 0}]
    for {set k $left} {$k < $count} {incr k} { lappend removed $key }
  }
  dict for {key count} $after {
    set was [expr {[dict exists $before $key] ? [dict get $before $key] : 0}]
    for {set k $was} {$k < $count} {incr k} { lappend added $key }
  }
  if {![llength $removed] && ![llength $added]} continue

  set left   Inf
  set bottom Inf
  set right  -Inf
  set top    -Inf
  foreach key [concat $removed $added] {
    lassign $::box_of($key) x1 y1 x2 y2
    set left   [expr {min($left, $x1, $x2)}]
    set bottom [expr {min($bottom, $y1, $y2)}]
    set right  [expr {max($right, $x1, $x2)}]
    set top    [expr {max($top, $y1, $y2)}]
  }
  puts [format "changed  %-52s removed %4d  added %4d  box (%s %s) (%s %s) um" $name \
        [llength $removed] [llength $added] \
        [microns $left] [microns $bottom] [microns $right] [microns $top]]

  lappend report "net $name [dict size $before] shapes, removed [llength $removed], added [llength $added]"
  foreach key $removed { lappend report "  - $key" }
  foreach key $added   { lappend report "  + $key" }

  set growing [expr {[plain $name] in $grow_nets}]
  if {$growing && ![llength $removed]} {
    dict set grown [plain $name] [list [dict size $before] [llength $added]]
  } else {
    lappend changed $name
  }
  if {$growing && [llength $removed]} {
    dict set shrunk [plain $name] [list [llength $removed] [llength $added]]
  }
}

puts "clock_wires: [llength $names] clock nets, [expr {[llength $changed] + [dict size $grown]}] changed"

if {[info exists ::env(CLOCK_WIRES_REPORT)] && $::env(CLOCK_WIRES_REPORT) ne ""} {
  set handle [open $::env(CLOCK_WIRES_REPORT) w]
  puts $handle "start    $::env(CLOCK_WIRES_START)"
  puts $handle "revision $::env(CLOCK_WIRES_REVISION)"
  puts $handle "units    $units a micron"
  puts $handle [join $report \n]
  close $handle
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
result [expr {![llength $unrouted]}] \
  "start: [llength $unrouted] clock nets without wire[expr {[llength $unrouted] ? ", [lindex $unrouted 0] first" : ""}]"

set clock_names [dict create]
foreach name $names {
  dict set clock_names [plain $name] 1
}
foreach name $grow_nets {
  if {![dict exists $clock_names $name]} {
    result 0 "$name is listed in CLOCK_WIRES_GROW but is no clock net"
  } elseif {[dict exists $shrunk $name]} {
    lassign [dict get $shrunk $name] lost gained
    result 0 "$name may only grow, but lost $lost of its start shapes (gained $gained)"
  } elseif {[dict exists $grown $name]} {
    lassign [dict get $grown $name] kept gained
    result 1 "$name keeps its $kept start shapes and gains $gained"
  } else {
    result 1 "$name is listed in CLOCK_WIRES_GROW and is unchanged"
  }
}

if {[llength $changed]} {
  result 0 "[llength $changed] clock nets changed their wires or vias: [join [lrange $changed 0 4] ", "][expr {[llength $changed] > 5 ? " ..." : ""}]"
} else {
  result 1 "wires and vias of [llength $names] clock nets unchanged[expr {[dict size $grown] ? " but for [dict size $grown] grown" : ""}]"
}

finish
