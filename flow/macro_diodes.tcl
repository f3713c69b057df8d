# ==============================================================================
# macro_diodes.tcl   An antenna diode beside each SRAM input and each gate
#                    that an SRAM output drives
# ==============================================================================
# check_antennas reads an SRAM through its LEF view and does not count the
# metal and gates inside the macro as the GDS holds them, so a net across the
# macro's edge can break the kit's cumulative ratio in the GDS while
# check_antennas passes (scripts/check_antenna_gds.sh measures it on the
# GDS). Each such pin gets an sg13g2_antennanp of its own beside it: every
# SRAM input, and every cell input that an SRAM output drives. The diode's
# cell carries a string property 'guards' that names the pin, and a repair
# round that takes the diodes off their nets puts each guard back on the net
# that its pin is on then (guard_net), since a buffer that the repair puts
# on a net may leave the pin on another net than the old name.

set ::guard_master sg13g2_antennanp

# The pin's name as instance/terminal
proc guard_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_diode {inst} {
  return [expr {[[$inst getMaster] getName] eq $::guard_master}]
}

# A signal or clock input of a cell, other than a diode's
proc is_cell_input {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] || [is_diode $inst]} {
    return 0
  }
  set mterm [$iterm getMTerm]
  return [expr {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}}]
}

# Every pin that takes a guard: each SRAM input on a net, and each cell input
# on a net that an SRAM output drives.
proc guarded_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set net   [$iterm getNet]
      if {$net eq "NULL" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
      switch [$mterm getIoType] {
        INPUT {
          lappend pins $iterm
        }
        OUTPUT {
          foreach load [$net getITerms] {
            if {[is_cell_input $load]} {
              lappend pins $load
            }
          }
        }
        default {
          error "[guard_pin_name $iterm]: a macro pin of type [$mterm getIoType]"
        }
      }
    }
  }
  return $pins
}

# ------------------------------------------------------------------------------
# Sites beside the SRAM inputs
# ------------------------------------------------------------------------------
# Each SRAM input (every INPUT pin of signal or clock use of the master) has
# a site of its own in the rows outside the macro's keep-out, on the side
# that its pins face: the first row unless the pins there crowd it, then the
# next. A diode goes at the pin's x, snapped to the site grid, or pushed
# along the row by up to GUARD_PUSH_UM where its neighbour holds that place;
# where none of GUARD_ROWS rows takes it so, it goes to the row that pushes
# it least. The floorplan keeps the sites free with placement blockages
# (reserve_guard_sites), and the global route stage puts the diodes there
# (place_macro_guards). Both compute the same sites from the macros and the
# rows, which no stage between them changes.
set ::guard_push_um 1.5
set ::guard_rows    3

proc macro_inputs {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
      lappend pins $iterm
    }
  }
  return $pins
}

# The rows outside a macro on the side that its input pins face, nearest
# first, that reach under the pins' span: a list of {yMin siteWidth xMin
# xMax orientation}.
proc guard_rows {inst pins} {
  set box  [$inst getBBox]
  set low  1000000000
  set high -1000000000
  set south 0
  foreach iterm $pins {
    set pin [$iterm getBBox]
    set low  [expr {min($low, [$pin xMin])}]
    set high [expr {max($high, [$pin xMax])}]
    if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
      incr south
    }
  }
  if {$south != 0 && $south != [llength $pins]} {
    error "[$inst getName]: its inputs face both south and north"
  }
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] > $low || [$rbox xMax] < $high} continue
    if {$south && [$rbox yMax] <= [$box yMin]} {
      lappend rows [list [expr {[$box yMin] - [$rbox yMax]}] [$rbox yMin] [$row getSpacing] [$rbox xMin] [$rbox xMax] [$row getOrient]]
    } elseif {!$south && [$rbox yMin] >= [$box yMax]} {
      lappend rows [list [expr {[$rbox yMin] - [$box yMax]}] [$rbox yMin] [$row getSpacing] [$rbox xMin] [$rbox xMax] [$row getOrient]]
    }
  }
  set rows [lrange [lsort -integer -index 0 $rows] 0 [expr {$::guard_rows - 1}]]
  if {[llength $rows] < $::guard_rows} {
    error "[$inst getName]: [llength $rows] rows under its pins' span, $::guard_rows wanted"
  }
  set result {}
  foreach row $rows {
    lappend result [lrange $row 1 end]
  }
  return $result
}

# Every SRAM input and its site: a list of {iterm x y orientation}, in
# database units, the orientation that of the row.
proc guard_sites {} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set width  [[[ord::get_db] findMaster $::guard_master] getWidth]
  set push   [expr {round($::guard_push_um * $dbu)}]
  set sites {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pins {}
    foreach iterm [macro_inputs $inst] {
      set pin [$iterm getBBox]
      lappend pins [list [expr {([$pin xMin] + [$pin xMax]) / 2}] $iterm]
    }
    set pins [lsort -integer -index 0 $pins]
    set rows [guard_rows $inst [lmap entry $pins {lindex $entry 1}]]
    set ends [lrepeat [llength $rows] -1000000000]
    foreach entry $pins {
      lassign $entry center iterm
      set best {}
      set index -1
      foreach row $rows {
        incr index
        lassign $row y step x_min x_max orient
        set x [expr {$x_min + round(($center - $width / 2.0 - $x_min) / double($step)) * $step}]
        set x [expr {max($x, $x_min, [lindex $ends $index])}]
        if {$x + $width > $x_max} continue
        set shift [expr {abs($x + $width / 2.0 - $center)}]
        if {$shift <= $push} {
          set best [list $shift $index $x $y $orient]
          break
        }
        if {$best eq {} || $shift < [lindex $best 0]} {
          set best [list $shift $index $x $y $orient]
        }
      }
      if {$best eq {}} {
        error "[guard_pin_name $iterm]: no row holds its guard"
      }
      lassign $best shift index x y orient
      lset ends $index [expr {$x + $width}]
      lappend sites [list $iterm $x $y $orient]
    }
  }
  return $sites
}

# Placement blockages over the sites, made in the floorplan.
proc reserve_guard_sites {} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::guard_master]
  set count 0
  foreach site [guard_sites] {
    lassign $site iterm x y orient
    odb::dbBlockage_create $block $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]
    incr count
  }
  puts "Guard sites kept free beside the SRAM inputs: $count"
}

# A new diode on a pin's net, at a location, named macro_guard_N
proc new_guard {iterm x y {orient R0} {status PLACED}} {
  set block  [ord::get_db_block]
  set name macro_guard_[incr ::guard_count]
  if {[$block findInst $name] ne "NULL"} {
    error "an instance $name is already in the design"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "[guard_pin_name $iterm] is on no net"
  }
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster $::guard_master] $name]
  odb::dbStringProperty_create $diode guards [guard_pin_name $iterm]
  foreach pin [$diode getITerms] {
    if {[[$pin getMTerm] getSigType] eq "SIGNAL"} {
      $pin connect $net
    }
  }
  $diode setOrient $orient
  $diode setLocation $x $y
  $diode setPlacementStatus $status
  return $diode
}

# The diodes, made in the global route stage: each SRAM input's on its site,
# whose blockage goes, fixed (FIRM) in the row's orientation, and each cell
# input's that an SRAM output drives at its cell, for legalization to take
# to the nearest free site. The first are fixed because, left free, 1,288 of
# them were pushed along their rows by up to 17.5 um in a trial, by the
# second that took the nearest free sites first. Returns how many were made.
proc place_macro_guards {} {
  set block [ord::get_db_block]
  set ::guard_count 0
  set blockages [dict create]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    dict set blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $blockage
  }
  set master [[ord::get_db] findMaster $::guard_master]
  foreach site [guard_sites] {
    lassign $site iterm x y orient
    set key [list $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]]
    if {![dict exists $blockages $key]} {
      error "no blockage keeps the guard site of [guard_pin_name $iterm] at $key"
    }
    odb::dbBlockage_destroy [dict get $blockages $key]
    dict unset blockages $key
    new_guard $iterm $x $y $orient FIRM
  }
  set macro_inputs $::guard_count
  foreach iterm [guarded_pins] {
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    new_guard $iterm {*}[[$iterm getInst] getLocation]
  }
  puts "Macro guard diodes: $::guard_count ($macro_inputs at SRAM inputs,\
        [expr {$::guard_count - $macro_inputs}] at cell inputs that SRAM outputs drive)"
  return $::guard_count
}

# The pin that a guard diode guards, or NULL for any other diode
proc guarded_pin {diode} {
  set property [odb::dbStringProperty_find $diode guards]
  if {$property eq "NULL"} {
    return NULL
  }
  set name [$property getValue]
  if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
    error "guard [$diode getName]: unreadable pin name $name"
  }
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "guard [$diode getName]: the instance of $name is gone"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "guard [$diode getName]: no pin $name"
  }
  return $iterm
}

# The net that a guard diode goes back on: the net that its pin is on now.
# Returns NULL for a diode that guards no pin.
proc guard_net {diode} {
  set iterm [guarded_pin $diode]
  if {$iterm eq "NULL"} {
    return NULL
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "guard [$diode getName]: [guard_pin_name $iterm] is on no net"
  }
  return $net
}

# Each guard diode's distance from its pin, in um, for the SRAM inputs and
# for the cell inputs apart: the count, the largest distance and the guards
# further than the given distance. A guard that is not on its pin's net is
# an error.
proc report_guard_distances {far_um} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  foreach kind {sram cell} {
    set count($kind) 0
    set worst($kind) 0
    set far($kind) {}
  }
  foreach inst [$block getInsts] {
    if {![is_diode $inst]} continue
    set iterm [guarded_pin $inst]
    if {$iterm eq "NULL"} continue
    set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "sram" : "cell"}]
    incr count($kind)
    set pin [$iterm getBBox]
    set box [$inst getBBox]
    set dx [expr {max(0, max([$box xMin] - [$pin xMax], [$pin xMin] - [$box xMax]))}]
    set dy [expr {max(0, max([$box yMin] - [$pin yMax], [$pin yMin] - [$box yMax]))}]
    set distance [expr {($dx + $dy) / double($dbu)}]
    set worst($kind) [expr {max($worst($kind), $distance)}]
    if {$distance > $far_um} {
      lappend far($kind) [format "%s %.1f" [guard_pin_name $iterm] $distance]
    }
    set net [$iterm getNet]
    set on_net 0
    foreach pin [$inst getITerms] {
      if {[$pin getNet] eq $net} {
        set on_net 1
      }
    }
    if {!$on_net} {
      error "guard [$inst getName] is not on the net of [guard_pin_name $iterm]"
    }
  }
  foreach {kind label} {sram "SRAM inputs" cell "cell inputs"} {
    puts [format "Guard diodes at %s: %d, furthest %.1f um from its pin (Manhattan, box to box),\
                  %d further than %.1f um" $label $count($kind) $worst($kind) [llength $far($kind)] $far_um]
    foreach entry [lrange $far($kind) 0 9] {
      puts "  far guard: $entry um"
    }
  }
  return [expr {$count(sram) + $count(cell)}]
}
