# ==============================================================================
# layout_fingerprint.tcl   Layer by layer hashes of a final layout
# ==============================================================================
# Run as: FINGERPRINT_DB=6_final.odb FINGERPRINT_OUT=fingerprint.txt
#         openroad -no_init -exit -threads 1 scripts/layout_fingerprint.tcl
# FINGERPRINT_LISTING names a folder that takes the sorted listing of every
# item, one file each, whose sha256sum is the hash in the fingerprint.

proc fail {text} {
  puts "FINGERPRINT FAIL: $text"
  exit 1
}

foreach name {FINGERPRINT_DB FINGERPRINT_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file isfile $::env(FINGERPRINT_DB)]} {
  fail "no database $::env(FINGERPRINT_DB)"
}

set db [odb::dbDatabase_create]
if {[catch {odb::read_db $db $::env(FINGERPRINT_DB)} message]} {
  fail "$::env(FINGERPRINT_DB) can't be read ($message)"
}
if {[$db getChip] eq "NULL" || [[$db getChip] getBlock] eq "NULL"} {
  fail "$::env(FINGERPRINT_DB) holds no block"
}
set block [[$db getChip] getBlock]
set tech  [$db getTech]

# ------------------------------------------------------------------------------
# Items
# ------------------------------------------------------------------------------
# Each metal and cut layer has one item for routed wires and one for special
# wires. check_fingerprint.py holds the same list.
set metals {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set cuts   {Via1 Via2 Via3 Via4 TopVia1 TopVia2}
set layers {}
foreach metal $metals cut $cuts {
  lappend layers $metal
  if {$cut ne ""} { lappend layers $cut }
}

set items {instances pins}
foreach name $layers {
  if {[$tech findLayer $name] eq "NULL"} {
    fail "the technology has no layer $name"
  }
  lappend items $name.signal $name.special
}
foreach item $items {
  set listing($item) {}
}

# The one cut layer of every via, by name
proc cut_layer {via} {
  set found {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
      lappend found [$layer getName]
    }
  }
  set found [lsort -unique $found]
  if {[llength $found] != 1} {
    fail "via [$via getName] has cut layers {$found}, one expected"
  }
  return [lindex $found 0]
}

foreach via [$tech getVias] {
  set cut_of([$via getName]) [cut_layer $via]
}
foreach via [$block getVias] {
  set cut_of([$via getName]) [cut_layer $via]
}

proc add {layer kind line} {
  if {![info exists ::listing($layer.$kind)]} {
    fail "a $kind shape lies on $layer, which is not fingerprinted: $line"
  }
  lappend ::listing($layer.$kind) $line
}

# Metal fill would go unseen, so a database that holds any is refused.
if {[llength [$block getFills]]} {
  fail "the block holds [llength [$block getFills]] metal fill shapes, which are not fingerprinted"
}

# ------------------------------------------------------------------------------
# Instances and pins
# ------------------------------------------------------------------------------
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  lappend listing(instances) "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]"
}

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        fail "pin [$bterm getName] has a shape without a layer"
      }
      lappend listing(pins) "[$bterm getName] [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}

# ------------------------------------------------------------------------------
# Routed wires
# ------------------------------------------------------------------------------
# The encoded wire is read opcode by opcode as odb's shape iterator reads it
# (scripts/check_clock_wires.tcl does the same), because the path iterator
# skips patches. A segment is listed as its rectangle with end extensions and
# its width, a via by its name and place, a patch by its rectangle.
proc segment {x1 y1 ext1 has1 x2 y2 ext2 has2 half} {
  set end1 [expr {$has1 ? $ext1 : $half}]
  set end2 [expr {$has2 ? $ext2 : $half}]
  if {$x1 == $x2 && $y1 == $y2} {
    return "[expr {$x1 - $half}] [expr {$y1 - $half}] [expr {$x1 + $half}] [expr {$y1 + $half}]"
  }
  if {$x1 == $x2} {
    if {$y2 > $y1} {
      return "[expr {$x1 - $half}] [expr {$y1 - $end1}] [expr {$x1 + $half}] [expr {$y2 + $end2}]"
    }
    return "[expr {$x1 - $half}] [expr {$y2 - $end2}] [expr {$x1 + $half}] [expr {$y1 + $end1}]"
  }
  if {$y1 == $y2} {
    if {$x2 > $x1} {
      return "[expr {$x1 - $end1}] [expr {$y1 - $half}] [expr {$x2 + $end2}] [expr {$y1 + $half}]"
    }
    return "[expr {$x2 - $end2}] [expr {$y1 - $half}] [expr {$x1 + $end1}] [expr {$y1 + $half}]"
  }
  return "diagonal $x1 $y1 $x2 $y2"
}

foreach layer [$tech getLayers] {
  set layer_of([$layer getId]) [list [$layer getName] [$layer getWidth]]
}

# Name, cut layer and the layer and width that each via exits on, bottom first
proc via_entry {via} {
  set bottom [$via getBottomLayer]
  set top    [$via getTopLayer]
  return [list [$via getName] $::cut_of([$via getName]) [$bottom getName] [$bottom getWidth] \
               [$top getName] [$top getWidth]]
}
foreach via [$tech getVias] {
  set tech_via_of([$via getId]) [via_entry $via]
}
foreach via [$block getVias] {
  set block_via_of([$via getId]) [via_entry $via]
}
# A rule's layer rules are read layer by layer: getLayerRules takes an
# output list that Tcl can't pass.
foreach rule [$tech getNonDefaultRules] {
  foreach layer [$tech getLayers] {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL"} {
      set tech_rule_of([$layer_rule getId]) [$layer_rule getWidth]
    }
  }
}
foreach rule [$block getNonDefaultRules] {
  foreach layer [$tech getLayers] {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL"} {
      set block_rule_of([$layer_rule getId]) [$layer_rule getWidth]
    }
  }
}

foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set name   [$net getName]
  set length [$wire length]
  set index  0
  set layer  ""
  set width  0
  set has_width 0
  set points 0
  set prev_x 0
  set prev_y 0
  set prev_ext 0
  set has_prev_ext 0
  array unset layer_after
  while {$index < $length} {
    set opcode  [$wire getOpcode $index]
    set operand [$wire getData $index]
    set first $index
    incr index
    switch -- [expr {$opcode & 0x1f}] {
      0 - 1 - 13 {
        lassign $layer_of($operand) layer width
        set points 0
      }
      2 {
        lassign [$wire getCoord $operand] prev_x prev_y
        set layer $layer_after($operand)
        set width [[$tech findLayer $layer] getWidth]
        set prev_ext 0
        set has_prev_ext 0
        set points 0
      }
      3 {
        if {$opcode & 0x80} {
          set width $block_rule_of($operand)
        } else {
          set width $tech_rule_of($operand)
        }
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
          set box [segment $prev_x $prev_y $prev_ext $has_prev_ext $x $y $ext $has_ext [expr {$width >> 1}]]
          add $layer signal "$name $box $width"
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
          set box [segment $prev_x $prev_y 0 0 $prev_x $prev_y 0 0 [expr {$width >> 1}]]
          add $layer signal "$name $box $width"
        }
      }
      7 - 8 {
        if {($opcode & 0x1f) == 7} {
          lassign $block_via_of($operand) via cut bottom bottom_width top top_width
        } else {
          lassign $tech_via_of($operand) via cut bottom bottom_width top top_width
        }
        if {$opcode & 0x80} {
          set layer $top
          set exit_width $top_width
        } else {
          set layer $bottom
          set exit_width $bottom_width
        }
        if {!$has_width} {
          set width $exit_width
        }
        set prev_ext 0
        set has_prev_ext 0
        add $cut signal "$name $via $prev_x $prev_y"
      }
      14 {
        set left $operand
        set bottom [$wire getData $index]
        set right  [$wire getData [expr {$index + 1}]]
        set top    [$wire getData [expr {$index + 2}]]
        incr index 3
        add $layer signal "$name [expr {$prev_x + $left}] [expr {$prev_y + $bottom}] [expr {$prev_x + $right}] [expr {$prev_y + $top}] patch"
      }
      16 - 17 {
        # SG13G2 has no multiple patterning, so a mask color is not expected.
        if {$operand != 0} {
          fail "$name carries mask color $operand, which is not fingerprinted"
        }
      }
      9 - 10 - 11 - 12 - 15 {}
      default {
        fail "$name: wire opcode $opcode at $first is not known"
      }
    }
    for {set k $first} {$k < $index} {incr k} {
      set layer_after($k) $layer
    }
  }
}

# ------------------------------------------------------------------------------
# Special wires
# ------------------------------------------------------------------------------
foreach net [$block getNets] {
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set shape [$sbox getWireShapeType]
      if {[$sbox isVia]} {
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        lassign [$sbox getViaXY] x y
        add $cut_of([$via getName]) special "$name [$via getName] $x $y $shape"
      } else {
        add [[$sbox getTechLayer] getName] special \
          "$name [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] $shape"
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Hashes
# ------------------------------------------------------------------------------
# Each listing is sorted by byte value and hashed as text with one line a
# shape, so LC_ALL=C sort of a listing file gives the same hash.
proc digest {text} {
  set pipe [open |sha256sum r+]
  fconfigure $pipe -translation binary
  puts -nonewline $pipe $text
  chan close $pipe write
  set line [gets $pipe]
  close $pipe
  if {![regexp {^[0-9a-f]{64}} $line hash]} {
    fail "sha256sum gave no hash"
  }
  return $hash
}

set folder ""
if {[info exists ::env(FINGERPRINT_LISTING)] && $::env(FINGERPRINT_LISTING) ne ""} {
  set folder $::env(FINGERPRINT_LISTING)
  file mkdir $folder
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set lines [list "# Layout fingerprint of [$block getName] (scripts/layout_fingerprint.tcl)"]
lappend lines [format "%-18s %s" design [$block getName]]
lappend lines [format "%-18s %s" units [$block getDbUnitsPerMicron]]
lappend lines [format "%-18s %s %s %s %s" die [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
lappend lines [format "%-18s %s %s %s %s" core [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

foreach item $items {
  set sorted [lsort $listing($item)]
  set text [join $sorted "\n"]
  if {[llength $sorted]} {
    append text "\n"
  }
  lappend lines [format "%-18s %9d %s" $item [llength $sorted] [digest $text]]
  if {$folder ne ""} {
    set handle [open [file join $folder $item.txt] w]
    fconfigure $handle -translation binary
    puts -nonewline $handle $text
    close $handle
  }
  unset listing($item)
}

set handle [open $::env(FINGERPRINT_OUT) w]
puts $handle [join $lines "\n"]
close $handle
puts "layout_fingerprint: [expr {[llength $items] + 4}] items written to $::env(FINGERPRINT_OUT)"
