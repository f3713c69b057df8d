# ==============================================================================
# move_segment.tcl   Database copy with one wire segment moved
# ==============================================================================
# Run as: FINGERPRINT_CASE_START=6_final.odb FINGERPRINT_CASE_OUT=moved.odb
#         openroad -no_init -exit -threads 1 move_segment.tcl
# FINGERPRINT_CASE_LAYER picks the layer, Metal3 unless set.

set start $::env(FINGERPRINT_CASE_START)
set out   $::env(FINGERPRINT_CASE_OUT)
set layer_name Metal3
if {[info exists ::env(FINGERPRINT_CASE_LAYER)]} {
  set layer_name $::env(FINGERPRINT_CASE_LAYER)
}

set db [odb::dbDatabase_create]
odb::read_db $db $start
set block [[$db getChip] getBlock]
set units [$block getDbUnitsPerMicron]

proc microns {dbu} {
  return [format %.3f [expr {$dbu / double($::units)}]]
}

# ------------------------------------------------------------------------------
# Wire as a list of steps
# ------------------------------------------------------------------------------
# Patch offsets can't be read from the decoder in Tcl, so the n-th patch
# takes the offsets of the n-th RECT opcode of the raw stream.
proc read_steps {net} {
  set wire [$net getWire]
  set patches {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend patches [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
                            [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
    }
  }

  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set steps {}
  while {1} {
    set opcode [$decoder next]
    switch -- $opcode {
      0  { lappend steps [list path [$decoder getLayer] [$decoder getWireType]] }
      4  { lappend steps [concat point [$decoder getPoint]] }
      5  { lappend steps [concat point_ext [$decoder getPoint_ext]] }
      6  { lappend steps [list via [$decoder getVia]] }
      7  { lappend steps [list tech_via [$decoder getTechVia]] }
      8  {
        lappend steps [concat rect [lindex $patches 0]]
        set patches [lrange $patches 1 end]
      }
      12 break
      default {
        odb::delete_dbWireDecoder $decoder
        error "decoder opcode $opcode is not handled"
      }
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $steps
}

proc write_steps {net steps} {
  set encoder [odb::new_dbWireEncoder]
  $encoder begin [$net getWire]
  foreach step $steps {
    switch -- [lindex $step 0] {
      path      { $encoder newPath [lindex $step 1] [lindex $step 2] }
      point     { $encoder addPoint [lindex $step 1] [lindex $step 2] }
      point_ext { $encoder addPoint [lindex $step 1] [lindex $step 2] [lindex $step 3] }
      via       { $encoder addVia [lindex $step 1] }
      tech_via  { $encoder addTechVia [lindex $step 1] }
      rect      { $encoder addRect {*}[lrange $step 1 4] }
    }
  }
  $encoder end
  odb::delete_dbWireEncoder $encoder
}

# ------------------------------------------------------------------------------
# Segment to move
# ------------------------------------------------------------------------------
# The segment is the first by net name that forms a whole path on the layer,
# two plain points and nothing else, so no via or other shape moves with it.
proc lone_segment {steps layer_name} {
  for {set index 0} {$index + 2 < [llength $steps]} {incr index} {
    lassign [lrange $steps $index [expr {$index + 3}]] path first second next
    if {[lindex $path 0] ne "path" || [[lindex $path 1] getName] ne $layer_name} continue
    if {[lindex $first 0] ne "point" || [lindex $second 0] ne "point"} continue
    if {$next ne "" && [lindex $next 0] ne "path"} continue
    lassign [lrange $first 1 2] x1 y1
    lassign [lrange $second 1 2] x2 y2
    if {($x1 == $x2) != ($y1 == $y2)} {
      return $index
    }
  }
  return -1
}

set names {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    lappend names [$net getName]
  }
}

set moved ""
foreach name [lsort $names] {
  set net [$block findNet $name]
  if {[catch {read_steps $net} steps]} continue
  set index [lone_segment $steps $layer_name]
  if {$index >= 0} {
    set moved $name
    break
  }
}
if {$moved eq ""} {
  puts stderr "move_segment: no lone $layer_name segment found"
  exit 1
}

# ------------------------------------------------------------------------------
# One track over
# ------------------------------------------------------------------------------
# A vertical segment moves east by the layer's pitch, a horizontal one north.
set layer [lindex $steps $index 1]
set pitch [$layer getPitch]
lassign [lrange [lindex $steps [expr {$index + 1}]] 1 2] x1 y1
lassign [lrange [lindex $steps [expr {$index + 2}]] 1 2] x2 y2
if {$x1 == $x2} {
  set dx $pitch
  set dy 0
} else {
  set dx 0
  set dy $pitch
}
lset steps [expr {$index + 1}] [list point [expr {$x1 + $dx}] [expr {$y1 + $dy}]]
lset steps [expr {$index + 2}] [list point [expr {$x2 + $dx}] [expr {$y2 + $dy}]]
write_steps $net $steps
odb::write_db $db $out
puts "move_segment: $moved $layer_name segment ([microns $x1] [microns $y1]) ([microns $x2] [microns $y2]) moved by ([microns $dx] [microns $dy]) um"
