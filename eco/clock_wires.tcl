# ==============================================================================
# clock_wires.tcl   Clock net wires held through an ECO route
# ==============================================================================
# The detailed router rips up and reroutes neighbouring wires, clock wires
# among them, and neither wire type FIXED nor dont_touch stops it. A held net
# is made special instead, with special wires of exactly its present shapes,
# which the router reads as fixed shapes and never rewrites. Its own dbWire
# is detached meanwhile and attached again afterwards, so that it comes back
# with the same encoding. The router keeps what it read of the special nets
# from its first run in a session, so every route of a session must hold the
# same nets.

# ------------------------------------------------------------------------------
# Nets of the clock tree
# ------------------------------------------------------------------------------
# From the clock ports through buffers, inverters and clock gates, down to the
# register and SRAM clock pins.
proc clock_tree_nets {} {
  set block [ord::get_db_block]
  set pending {}
  foreach port {core_clk cfg_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "the clock port $port is missing or unconnected"
    }
    lappend pending [$bterm getNet]
  }
  set found [dict create]
  while {[llength $pending]} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $found [$net getName]]} continue
    dict set found [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![clock_cell_passes [$iterm getInst]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return [dict values $found]
}

proc clock_cell_passes {inst} {
  set name [[$inst getMaster] getName]
  set cell [get_lib_cells -quiet */$name]
  if {$cell eq ""} {
    return 0
  }
  set cell [lindex $cell 0]
  return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]
                || [string match *lgcp* $name]}]
}

# ------------------------------------------------------------------------------
# Shapes of a routed wire
# ------------------------------------------------------------------------------
# The stored encoding, opcode and operand at each index, which restore
# compares to prove the wire unchanged.
proc wire_encoding {wire} {
  set encoding {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend encoding [$wire getOpcode $index] [$wire getData $index]
  }
  return $encoding
}

# Segments and vias, from odb's path iterator, as {layer box} and
# {via x y}.
proc wire_paths {wire} {
  set segments {}
  set vias {}
  set paths  [odb::dbWirePathItr]
  set path   [odb::dbWirePath]
  set item   [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend vias [list $via {*}[$shape getViaXY]]
      } else {
        lappend segments [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return [list $segments $vias]
}

# The path iterator skips the router's patches (RECT), so they are decoded
# here. The decoder gives each patch's layer and reference point, and the
# stored operands its four offsets, since its getRect can't be called from
# Tcl.
proc wire_patches {wire} {
  set offsets {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend offsets [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
                            [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
    }
  }
  if {![llength $offsets]} {
    return {}
  }

  set patches {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set point {}
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    switch -- $opcode \
      $::odb::dbWireDecoder_PATH - \
      $::odb::dbWireDecoder_JUNCTION - \
      $::odb::dbWireDecoder_SHORT - \
      $::odb::dbWireDecoder_VWIRE {
        set layer [$decoder getLayer]
      } \
      $::odb::dbWireDecoder_POINT {
        set point [$decoder getPoint]
      } \
      $::odb::dbWireDecoder_POINT_EXT {
        set point [lrange [$decoder getPoint_ext] 0 1]
      } \
      $::odb::dbWireDecoder_VIA - \
      $::odb::dbWireDecoder_TECH_VIA {
        set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        set layer [expr {$layer eq [$via getTopLayer] ? [$via getBottomLayer] : [$via getTopLayer]}]
      } \
      $::odb::dbWireDecoder_RECT {
        if {![llength $offsets] || $layer eq "NULL" || ![llength $point]} {
          error "[[$wire getNet] getName]: a patch without its layer, point or offsets"
        }
        lassign $point x y
        lassign [lindex $offsets 0] x1 y1 x2 y2
        set offsets [lrange $offsets 1 end]
        lappend patches [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
      }
  }
  if {[llength $offsets]} {
    error "[[$wire getNet] getName]: [llength $offsets] patches were not decoded"
  }
  return $patches
}

# Every shape of a wire as {layer x1 y1 x2 y2}, via layers included.
proc wire_boxes {wire} {
  lassign [wire_paths $wire] segments vias
  set boxes {}
  foreach box [concat $segments [wire_patches $wire]] {
    lappend boxes [list [[lindex $box 0] getName] {*}[lrange $box 1 end]]
  }
  foreach placed $vias {
    lassign $placed via x y
    foreach box [$via getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $boxes
}

# A box odd in both sizes is read by the router as an error (DRT-0102), so
# it is drawn as two overlapping boxes of even width, one grid step apart.
proc add_hold_box {swire layer x1 y1 x2 y2} {
  if {($x2 - $x1) % 2 && ($y2 - $y1) % 2} {
    set step [[[ord::get_db] getTech] getManufacturingGrid]
    odb::dbSBox_create $swire $layer $x1 $y1 [expr {$x2 - $step}] $y2 COREWIRE
    odb::dbSBox_create $swire $layer [expr {$x1 + $step}] $y1 $x2 $y2 COREWIRE
  } else {
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 COREWIRE
  }
}

# ------------------------------------------------------------------------------
# Route guides
# ------------------------------------------------------------------------------
# The router checks the guides of special nets too, and the stored guides of a
# held net, which no longer reach every pin, stop it with DRT-0218. They are
# taken off while the net is held and put back in their order.
proc net_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] \
                         [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                         [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  return $guides
}

proc restore_guides {net guides} {
  $net clearGuides
  foreach saved [lreverse $guides] {
    lassign $saved layer via_layer x1 y1 x2 y2 congested jumper on_term
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $on_term
  }
  if {[net_guides $net] ne $guides} {
    error "[$net getName]: route guides were not restored"
  }
}

# ------------------------------------------------------------------------------
# New cells clear of clock wires
# ------------------------------------------------------------------------------
# A new cell legalized with a pin under a held clock wire on Metal2 has no
# free pin access, and the router can only short to the wire (17 shorts on 9
# clock nets with the result-stream repeaters). The cells that may still
# move, those PLACED while the rest are LOCKED, are kept off such wires by
# hard placement blockages over the wires concerned, removed afterwards.
set ::clock_bin 20000

# Clock net shapes on Metal1 and Metal2 as {layer x1 y1 x2 y2}, binned.
proc clock_wire_bins {} {
  set bins [dict create]
  foreach net [clock_tree_nets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach box [wire_boxes $wire] {
      lassign $box layer x1 y1 x2 y2
      if {$layer ni {Metal1 Metal2}} continue
      for {set bx [expr {$x1 / $::clock_bin}]} {$bx <= $x2 / $::clock_bin} {incr bx} {
        for {set by [expr {$y1 / $::clock_bin}]} {$by <= $y2 / $::clock_bin} {incr by} {
          dict lappend bins $bx,$by $box
        }
      }
    }
  }
  return $bins
}

# Clock shapes that a movable cell collides with: Metal1 over the cell, or
# Metal2 within one track of a signal pin.
proc clock_wire_conflicts {bins inst} {
  set reach [[[[ord::get_db] getTech] findLayer Metal2] getPitch]
  set found {}
  set cell [$inst getBBox]
  set areas [list Metal1 [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    lappend areas Metal2 [list [expr {[$pin xMin] - $reach}] [expr {[$pin yMin] - $reach}] \
                               [expr {[$pin xMax] + $reach}] [expr {[$pin yMax] + $reach}]]
  }
  foreach {layer area} $areas {
    lassign $area ax1 ay1 ax2 ay2
    for {set bx [expr {$ax1 / $::clock_bin}]} {$bx <= $ax2 / $::clock_bin} {incr bx} {
      for {set by [expr {$ay1 / $::clock_bin}]} {$by <= $ay2 / $::clock_bin} {incr by} {
        if {![dict exists $bins $bx,$by]} continue
        foreach box [dict get $bins $bx,$by] {
          lassign $box shape_layer x1 y1 x2 y2
          if {$shape_layer eq $layer && $x1 < $ax2 && $x2 > $ax1 && $y1 < $ay2 && $y2 > $ay1} {
            lappend found $box
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}

proc clear_clock_wires {} {
  set block [ord::get_db_block]
  set bins [clock_wire_bins]
  set reach [[[[ord::get_db] getTech] findLayer Metal2] getPitch]
  set blockages {}
  set moved [dict create]
  for {set round 0} {1} {incr round} {
    set conflicts 0
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ne "PLACED"} continue
      foreach box [clock_wire_conflicts $bins $inst] {
        lassign $box layer x1 y1 x2 y2
        lappend blockages [odb::dbBlockage_create $block [expr {$x1 - $reach}] $y1 [expr {$x2 + $reach}] $y2]
        dict set moved [$inst getName] 1
        incr conflicts
      }
    }
    if {!$conflicts || $round == 5} break
    detailed_placement
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  if {$conflicts} {
    error "$conflicts cell pins still under clock wires after $round rounds of placement"
  }
  puts "Cells moved off clock wires: [dict size $moved], [llength $blockages] blockages"
}

# ------------------------------------------------------------------------------
# Cell pins of a held net
# ------------------------------------------------------------------------------
# The router writes the access points of every cell whose pin access it
# redid, and stops with DRT-0300 on a pin of a special net, for which it keeps
# none. The cell pins of a held net are therefore disconnected during the
# route. The dont_touch marks on registers and clock nets bar odb from moving
# a pin, and are lifted for the move.
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set inst_held [$inst isDoNotTouch]
  set old [$iterm getNet]
  set old_held [expr {$old ne "NULL" && [$old isDoNotTouch]}]
  set net_held [expr {$net ne "NULL" && [$net isDoNotTouch]}]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_held
  }
  if {$old ne "NULL"} {
    $old setDoNotTouch $old_held
  }
  $inst setDoNotTouch $inst_held
}

# ------------------------------------------------------------------------------
# Branches of a growing clock net
# ------------------------------------------------------------------------------
# A routed net that keeps its wire and gains a pin comes out of the router
# with its wire as it was and the new pin left open, and no violation is
# reported. A net that gains pins is therefore held like the others, and its
# new pins move to a branch net for the route. The branch ends on a temporary port drawn over
# the held segment nearest to the new pins, which is left out of the held
# shapes. Its wire is then appended to the net's own, so that the old
# encoding stays as it was and only the branch is added. The branch gets a
# guide over the pins and the segment on every layer up to
# MAX_ROUTING_LAYER, because global routing has not seen it.

# global_route -end_incremental destroys the wire of every net whose pins
# changed, so the wires of growing nets are detached across it.
proc keep_wires {names} {
  set kept {}
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      set wire [$net getWire]
      $wire detach
      lappend kept [list $net $wire]
    }
  }
  return $kept
}

proc return_wires {kept} {
  foreach pair $kept {
    lassign $pair net wire
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $wire attach $net
  }
}

# Pins that no shape of the wire reaches on a layer of the pin.
proc unwired_pins {net boxes} {
  set pins {}
  foreach iterm [$net getITerms] {
    set pin [$iterm getBBox]
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        lappend layers [[$geometry getTechLayer] getName]
      }
    }
    set reached 0
    foreach box $boxes {
      lassign $box layer x1 y1 x2 y2
      if {$layer in $layers && $x1 <= [$pin xMax] && $x2 >= [$pin xMin]
          && $y1 <= [$pin yMax] && $y2 >= [$pin yMin]} {
        set reached 1
        break
      }
    }
    if {!$reached} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc start_branch {net segment pins} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set name  [$net getName]_branch
  lassign $segment layer x1 y1 x2 y2

  set branch [odb::dbNet_create $block $name]
  $branch setSigType CLOCK
  foreach iterm $pins {
    move_pin $iterm $branch
  }
  set port [odb::dbBTerm_create $branch $name]
  $port setIoType INPUT
  $port setSigType CLOCK
  set pin [odb::dbBPin_create $port]
  odb::dbBox_create $pin [$tech findLayer $layer] $x1 $y1 $x2 $y2
  $pin setPlacementStatus PLACED

  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  foreach iterm $pins {
    set box [$iterm getBBox]
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
  set low_x  [lindex $xs [expr {max(0, [lsearch -sorted -integer -bisect $xs $x1] - 1)}]]
  set low_y  [lindex $ys [expr {max(0, [lsearch -sorted -integer -bisect $ys $y1] - 1)}]]
  set high_x [lindex $xs [expr {min([llength $xs] - 1, [lsearch -sorted -integer -bisect $xs $x2] + 2)}]]
  set high_y [lindex $ys [expr {min([llength $ys] - 1, [lsearch -sorted -integer -bisect $ys $y2] + 2)}]]
  set layers {}
  foreach tech_layer [$tech getLayers] {
    if {[$tech_layer getType] ne "ROUTING"} continue
    lappend layers $tech_layer
    if {[$tech_layer getName] eq $::env(MAX_ROUTING_LAYER)} break
  }
  foreach tech_layer $layers upper [concat [lrange $layers 1 end] [lindex $layers end]] {
    odb::dbGuide_create $branch $tech_layer $upper [odb::new_Rect $low_x $low_y $high_x $high_y] 0
  }
  return [list $branch $port $pins]
}

proc end_branch {net branch port pins} {
  set wire [$branch getWire]
  if {$wire eq "NULL"} {
    error "[$branch getName] was not routed"
  }
  [$net getWire] append $wire
  odb::dbWire_destroy $wire
  foreach iterm $pins {
    move_pin $iterm $net
  }
  odb::dbBTerm_destroy $port
  odb::dbNet_destroy $branch
}

# The nearest Metal2 to Metal5 segment to the middle of the pins.
proc nearest_segment {segments pins} {
  set x 0
  set y 0
  foreach iterm $pins {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2 / [llength $pins]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2 / [llength $pins]}]
  }
  set best {}
  set best_distance {}
  foreach segment $segments {
    lassign $segment layer x1 y1 x2 y2
    if {[$layer getName] eq "Metal1"} continue
    set distance [expr {max(0, $x1 - $x, $x - $x2) + max(0, $y1 - $y, $y - $y2)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $segment
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no segment above Metal1 to branch from"
  }
  return $best
}

# ------------------------------------------------------------------------------
# Hold and release
# ------------------------------------------------------------------------------
# Boxes are drawn with a shape type other than NONE, which the router reads
# with truncated ends, so that each box keeps exactly its size.
proc hold_clock_wires {grow_nets} {
  set state {}
  set shapes 0
  set skipped 0
  set branches 0
  foreach net [clock_tree_nets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
      incr skipped
      continue
    }
    lassign [wire_paths $wire] segments vias
    set patches [wire_patches $wire]
    set grown {}
    if {[$net getName] in $grow_nets} {
      set pins [unwired_pins $net [wire_boxes $wire]]
      if {[llength $pins]} {
        set segment  [nearest_segment $segments $pins]
        set segments [lreplace $segments [lsearch -exact $segments $segment] [lsearch -exact $segments $segment]]
        set grown    [start_branch $net [list [[lindex $segment 0] getName] {*}[lrange $segment 1 end]] $pins]
        incr branches
      }
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach box [concat $segments $patches] {
      add_hold_box $swire {*}$box
    }
    foreach via $vias {
      odb::dbSBox_create $swire {*}$via COREWIRE
    }
    incr shapes [expr {[llength $segments] + [llength $patches] + [llength $vias]}]
    set iterms [$net getITerms]
    lappend state [list $net $wire $swire [wire_encoding $wire] [net_guides $net] $iterms $grown]
    $wire detach
    $net clearGuides
    foreach iterm $iterms {
      move_pin $iterm NULL
    }
    $net setSpecial
  }
  puts [format "Clock wires held: %d nets, %d shapes, %d nets without wire, %d branches" \
          [llength $state] $shapes $skipped $branches]
  return $state
}

proc release_clock_wires {state} {
  set changed {}
  foreach held $state {
    lassign $held net wire swire encoding guides iterms grown
    odb::dbSWire_destroy $swire
    $net clearSpecial
    foreach iterm $iterms {
      move_pin $iterm $net
    }
    restore_guides $net $guides
    if {[$net getWire] ne "NULL"} {
      lappend changed "[$net getName] (routed while held)"
      odb::dbWire_destroy [$net getWire]
    }
    $wire attach $net
    if {[llength $grown]} {
      end_branch $net {*}$grown
    }
    if {[lrange [wire_encoding [$net getWire]] 0 [llength $encoding]-1] ne $encoding} {
      lappend changed [$net getName]
    }
  }
  if {[llength $changed]} {
    error "clock wires changed while held: [join [lrange $changed 0 19] {, }]"
  }
  puts "Clock wires released: [llength $state] nets as they were"
}
