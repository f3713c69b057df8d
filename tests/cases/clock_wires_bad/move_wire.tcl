# ==============================================================================
# move_wire.tcl   Routed database copies with edited clock wires
# ==============================================================================
# Run as: CLOCK_WIRES_CASE_START=6_final.odb CLOCK_WIRES_CASE_DIR=folder
#         openroad -no_init -exit -threads 1 move_wire.tcl
# Writes moved.odb, grown.odb, grow_lost.odb and grow_net.txt to the folder.

set start  $::env(CLOCK_WIRES_CASE_START)
set folder $::env(CLOCK_WIRES_CASE_DIR)
file mkdir $folder

proc open_copy {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set ::units [$block getDbUnitsPerMicron]
  return $block
}

proc microns {dbu} {
  return [format %.3f [expr {$dbu / double($::units)}]]
}

# ------------------------------------------------------------------------------
# Wire as a list of steps
# ------------------------------------------------------------------------------
# The decoder gives absolute points. Patch offsets can't be read from Tcl, so
# the n-th patch takes the offsets of the n-th RECT opcode of the raw stream.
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
      default { error "[$net getName]: decoder opcode $opcode is not handled" }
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
# Nets to edit
# ------------------------------------------------------------------------------
# The moved net is the first clock net by name with a path of one straight
# segment and nothing else. The grown net is the first clock leaf net by name
# with a via that ends a path, so removing it changes no other shape.
proc clock_names {block} {
  set names {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
      lappend names [$net getName]
    }
  }
  return [lsort $names]
}

proc single_segment {steps} {
  for {set index 0} {$index + 3 < [llength $steps]} {incr index} {
    lassign [lrange $steps $index [expr {$index + 3}]] path first second next
    if {[lindex $path 0] ne "path" || [lindex $first 0] ne "point" || [lindex $second 0] ne "point"} continue
    if {[lindex $next 0] ne "path"} continue
    lassign [lrange $first 1 2] x1 y1
    lassign [lrange $second 1 2] x2 y2
    if {($x1 == $x2) != ($y1 == $y2)} {
      return $index
    }
  }
  return -1
}

proc end_via {steps} {
  for {set index 0} {$index < [llength $steps]} {incr index} {
    if {[lindex $steps $index 0] ne "tech_via"} continue
    set next [lindex $steps [expr {$index + 1}] 0]
    if {$next eq "path" || $next eq ""} {
      return $index
    }
  }
  return -1
}

set block [open_copy $start]
set moved_net ""
set grown_net ""
foreach name [clock_names $block] {
  set steps [read_steps [$block findNet $name]]
  if {$moved_net eq "" && [single_segment $steps] >= 0} {
    set moved_net $name
  }
  if {$grown_net eq "" && [string match *leaf* $name] && [end_via $steps] >= 0} {
    set grown_net $name
  }
  if {$moved_net ne "" && $grown_net ne ""} break
}
if {$moved_net eq "" || $grown_net eq ""} {
  puts stderr "move_wire: no clock net to edit"
  exit 1
}

# ------------------------------------------------------------------------------
# One segment moved by one track
# ------------------------------------------------------------------------------
# A vertical segment moves east by its layer's pitch, a horizontal one north.
set block [open_copy $start]
set net   [$block findNet $moved_net]
set steps [read_steps $net]
set index [single_segment $steps]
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
odb::write_db [$block getDb] [file join $folder moved.odb]
puts "move_wire: $moved_net [$layer getName] segment ([microns $x1] [microns $y1]) ([microns $x2] [microns $y2]) moved by ([microns $dx] [microns $dy]) um"

# ------------------------------------------------------------------------------
# Branch added to one leaf net
# ------------------------------------------------------------------------------
# The branch is a 2 um stub on the layer of the first path, from its first
# point along the layer's direction.
proc branch {steps} {
  lassign [lindex $steps 0] - layer type
  lassign [lrange [lindex $steps 1] 1 2] x y
  if {[$layer getDirection] eq "VERTICAL"} {
    return [list [list path $layer $type] [list point $x $y] [list point $x [expr {$y + 2000}]]]
  }
  return [list [list path $layer $type] [list point $x $y] [list point [expr {$x + 2000}] $y]]
}

set block [open_copy $start]
set net   [$block findNet $grown_net]
set steps [read_steps $net]
write_steps $net [concat $steps [branch $steps]]
odb::write_db [$block getDb] [file join $folder grown.odb]
puts "move_wire: $grown_net gains a 2 um branch"

# The same branch, with one via removed as well
set block [open_copy $start]
set net   [$block findNet $grown_net]
set steps [read_steps $net]
set via   [end_via $steps]
set point [lindex $steps [expr {$via - 1}]]
write_steps $net [concat [lreplace $steps $via $via] [branch $steps]]
odb::write_db [$block getDb] [file join $folder grow_lost.odb]
puts "move_wire: $grown_net gains the branch and loses [[lindex $steps $via 1] getName] at ([microns [lindex $point 1]] [microns [lindex $point 2]]) um"

set handle [open [file join $folder grow_net.txt] w]
puts $handle $grown_net
close $handle
