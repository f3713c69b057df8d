# ==============================================================================
# move_pin.tcl   Database copy with one pin moved along its edge
# ==============================================================================
# Run as: DROPIN_CASE_START=3_3_detail_place.odb DROPIN_CASE_OUT=moved.odb
#         openroad -no_init -exit -threads 1 move_pin.tcl
# DROPIN_CASE_PIN picks the pin, res_tdata[5] unless set.

set start $::env(DROPIN_CASE_START)
set out   $::env(DROPIN_CASE_OUT)
set pin_name {res_tdata[5]}
if {[info exists ::env(DROPIN_CASE_PIN)]} {
  set pin_name $::env(DROPIN_CASE_PIN)
}

proc fail {text} {
  puts stderr "move_pin: $text"
  exit 1
}

set db [odb::dbDatabase_create]
odb::read_db $db $start
set block [[$db getChip] getBlock]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc microns {dbu} {
  return [format %.3f [expr {$dbu / double($::units)}]]
}

# ------------------------------------------------------------------------------
# Pin and its edge
# ------------------------------------------------------------------------------
set bterm [$block findBTerm $pin_name]
if {$bterm eq "NULL"} {
  fail "no pin $pin_name"
}
set boxes {}
foreach bpin [$bterm getBPins] {
  foreach box [$bpin getBoxes] {
    lappend boxes [list $bpin $box]
  }
}
if {[llength $boxes] != 1} {
  fail "$pin_name has [llength $boxes] shapes, one expected"
}
lassign [lindex $boxes 0] bpin box
set layer [$box getTechLayer]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2

if {$x2 == [$die xMax]} {
  set edge east
} elseif {$x1 == [$die xMin]} {
  set edge west
} elseif {$y2 == [$die yMax]} {
  set edge north
} elseif {$y1 == [$die yMin]} {
  set edge south
} else {
  fail "$pin_name does not touch the die edge"
}

# ------------------------------------------------------------------------------
# Pin pitch
# ------------------------------------------------------------------------------
# The pitch is the least distance to another pin shape on the same layer and
# the same edge, in line with this one.
set vertical [expr {$edge in {east west}}]
set pitch 0
foreach other [$block getBTerms] {
  if {$other eq $bterm} continue
  foreach other_pin [$other getBPins] {
    foreach other_box [$other_pin getBoxes] {
      if {[$other_box getTechLayer] ne $layer} continue
      if {$vertical} {
        set in_line [expr {[$other_box xMin] == $x1 && [$other_box xMax] == $x2}]
        set distance [expr {abs([$other_box yMin] - $y1)}]
      } else {
        set in_line [expr {[$other_box yMin] == $y1 && [$other_box yMax] == $y2}]
        set distance [expr {abs([$other_box xMin] - $x1)}]
      }
      if {$in_line && $distance > 0 && ($pitch == 0 || $distance < $pitch)} {
        set pitch $distance
      }
    }
  }
}
if {$pitch == 0} {
  fail "$pin_name has no neighbor on the $edge edge to take the pitch from"
}

# ------------------------------------------------------------------------------
# One pitch over
# ------------------------------------------------------------------------------
# The pin moves north or east. A pin in a packed row lands on its neighbor's
# place, which is harmless because the copy is only fingerprinted.
if {$vertical} {
  set dx 0
  set dy $pitch
} else {
  set dx $pitch
  set dy 0
}
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [expr {$x1 + $dx}] [expr {$y1 + $dy}] [expr {$x2 + $dx}] [expr {$y2 + $dy}]
odb::write_db $db $out
puts "move_pin: $pin_name on [$layer getName], $edge edge, at ([microns $x1] [microns $y1]) moved by ([microns $dx] [microns $dy]) um"
