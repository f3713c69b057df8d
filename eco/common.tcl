# ==============================================================================
# common.tcl   Procedures shared by the ECO scripts
# ==============================================================================
# Sourced after flow/stage.tcl and flow/electrical.tcl, once the database is
# read.

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc instance_kind {master} {
  if {$master in $::env(FILL_MASTERS)} { return fill }
  if {[string match *tap* $master]}     { return tap }
  return cell
}

proc master_kind {master} {
  return [regsub {_[0-9]+$} [regsub {^sg13g2_} $master {}] {}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# ------------------------------------------------------------------------------
# State before a change
# ------------------------------------------------------------------------------
# Antenna diodes are left out of a net's pins, so that a net whose diodes are
# put back reads as unchanged.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} continue
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list PIN [$bterm getName]]
  }
  return [lsort $pins]
}

proc pin_boxes {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc record_state {} {
  global before pins_before
  set block [ord::get_db_block]
  array unset before
  array unset pins_before
  foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins_before([$net getName]) [list [net_pins $net] [concat {*}[lmap bterm [$net getBTerms] {pin_boxes $bterm}]]]
  }
}

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------
# A net may not share its name with an instance either, because a SPEF reader
# then takes the net's nodes (name:N) for the instance's pins.
proc new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL" || [$block findInst $name] ne "NULL"} {
    error "net $name exists already, or an instance of that name"
  }
  return [odb::dbNet_create $block $name]
}

# Connections are given as pin and net pairs; a net may be given by name.
proc new_cell {name master connections point} {
  set block [ord::get_db_block]
  if {[$block findInst $name] ne "NULL"} {
    error "instance $name exists already"
  }
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "no master $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  foreach {pin net} $connections {
    if {![string match *_p_odb__dbNet $net]} {
      set found [$block findNet $net]
      if {$found eq "NULL"} {
        error "$name/$pin: no net $net"
      }
      set net $found
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$master has no pin $pin"
    }
    $iterm connect $net
  }
  lassign $point x y
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# Moves one cell pin to another net; a dont_touch mark, which bars odb from
# changing the pin, is lifted for the move.
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
}

# ------------------------------------------------------------------------------
# Placement and routing
# ------------------------------------------------------------------------------
proc routing_setup {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set ::route_args [list -droute_end_iter      $::env(DETAIL_ROUTE_ITERATIONS) \
                         -output_drc           [report_file eco_route_drc.rpt] \
                         -drc_report_iter_step 5 \
                         -verbose 1]
}

proc router_markers {} {
  set category [[ord::get_db_block] findMarkerCategory DRC]
  if {$category eq "NULL"} {
    return 0
  }
  return [$category getMarkerCount]
}

# Only new, resized and moved cells move in legalization, and they are kept
# clear of the clock wires, which the router must leave in place.
proc legalize_changes {} {
  global before
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![info exists before($name)] || $before($name) ne [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  clear_clock_wires
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# The wires of every net whose pins, pin shapes, cells or masters changed
# are destroyed, and the nets routed again. A clock net keeps its wire and
# gains only the branches to its new pins, and every other clock net is held
# as it stands (clock_wires.tcl). The clock nets that grew are returned.
proc route_changes {tag} {
  global before pins_before route_args
  set clock_nets [lmap net [clock_tree_nets] {$net getName}]
  set grown {}
  set changed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set state [list [net_pins $net] [concat {*}[lmap bterm [$net getBTerms] {pin_boxes $bterm}]]]
    set redo [expr {![info exists pins_before($name)] || $pins_before($name) ne $state}]
    foreach iterm [$net getITerms] {
      if {$redo} break
      set inst [$iterm getInst]
      set key  [$inst getName]
      set redo [expr {![info exists before($key)]
                      || $before($key) ne [list [[$inst getMaster] getName] [$inst getLocation]]}]
    }
    if {$redo} {
      incr changed
      if {$name in $clock_nets} {
        lappend grown $name
        continue
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "Nets routed again after $tag: $changed, clock nets that grow: [llength $grown] $grown"
  set kept [keep_wires $grown]
  global_route -end_incremental -congestion_report_file [report_file eco_congestion_$tag.rpt]
  return_wires $kept
  set start [clock seconds]
  set held [hold_clock_wires $grown]
  detailed_route {*}$route_args
  release_clock_wires $held
  puts [format "Detailed route after %s: %d violations, %.1f min" $tag [router_markers] \
          [expr {([clock seconds] - $start) / 60.0}]]
  return $grown
}

# Antenna repair and routing rounds before fill. A clock net that gets a
# diode grows a branch to it.
proc antenna_rounds {} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= $::env(ANTENNA_ITERATIONS)} {incr round} {
    set listing [report_file eco_antennas_round.rpt]
    if {![check_antennas -report_file $listing]} break
    set channel [open $listing]
    set violating {}
    foreach {line name} [regexp -all -inline -line {^Net: (\S+)$} [read $channel]] {
      lappend violating $name
    }
    close $channel

    # repair_antennas, late in the session, destroyed the wires of two clock
    # leaf nets beside its diodes whose pins it left alone, and the router
    # then failed with DRT-0053 because those nets were no longer held. The
    # wires of the clock nets that don't violate are detached across it.
    set clock_pins [dict create]
    set steady {}
    foreach net [clock_tree_nets] {
      dict set clock_pins [$net getName] [llength [$net getITerms]]
      if {[$net getName] ni $violating} {
        lappend steady [$net getName]
      }
    }
    set kept [keep_wires $steady]
    repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
    return_wires $kept
    set unwired {}
    foreach net [clock_tree_nets] {
      if {[$net getWire] eq "NULL"} {
        lappend unwired [$net getName]
      }
    }
    if {[llength $unwired]} {
      error "clock nets without a wire after antenna repair: [join [lrange $unwired 0 19] {, }]"
    }
    set grown [dict keys [dict filter $clock_pins script {name count} {
      expr {[llength [[$block findNet $name] getITerms]] != $count}
    }]]
    set held [hold_clock_wires $grown]
    detailed_route {*}$::route_args
    release_clock_wires $held
  }
  set nets [check_antennas -report_file [report_file eco_antennas.rpt]]
  puts "Antenna nets: $nets, router violations: [router_markers]"
  return $nets
}

# ------------------------------------------------------------------------------
# Results on the extracted wires
# ------------------------------------------------------------------------------
# Pins over their slew or capacitance limit, or within ECO_LIMIT_MARGIN
# percent of it, at either corner, and the worst setup and hold.
proc read_electrical {tag} {
  set faults 0
  foreach corner {slow fast} {
    foreach check {max_slew max_capacitance} {
      set file [report_file eco_${tag}_${check}_$corner.rpt]
      report_check_types -$check -max_count $::electrical_rows -scenes $corner -digits 4 > $file
      set over [llength [rows_over $file $::env(ECO_LIMIT_MARGIN)]]
      if {$over >= $::electrical_rows} {
        error "$file: $over pins fill the report of $::electrical_rows rows"
      }
      puts [format "Electrical %-8s %-4s %-15s %4d within %s%% of the limit or over" \
              $tag $corner $check $over $::env(ECO_LIMIT_MARGIN)]
      incr faults $over
    }
  }
  return $faults
}

proc worst_slack {corner delay {selection {}}} {
  set worst [find_timing_paths {*}$selection -path_delay $delay -corner $corner -sort_by_slack]
  if {![llength $worst]} {
    error "no timed path at $corner for $selection"
  }
  return [get_property [lindex $worst 0] slack]
}

proc over_limit_nets {tag} {
  set nets {}
  foreach corner {slow fast} {
    foreach check {max_slew max_capacitance} {
      foreach name [rows_over [report_file eco_${tag}_${check}_$corner.rpt] $::env(ECO_LIMIT_MARGIN)] {
        set pin [get_pins -quiet [string map {[ \\[ ] \\] * \\* ? \\?} $name]]
        if {[llength $pin] != 1} {
          error "the pin $name matches [llength $pin] pins"
        }
        lappend nets [sta::sta_to_db_net [get_nets -of_objects $pin]]
      }
    }
  }
  return [lsort -unique $nets]
}

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------
# The views are written ahead of extraction, which drops the router's patches.
# KLayout finds the LEF files of its technology relative to the DEF's folder.
proc write_final_views {} {
  set final [file join $::build_dir 6_final]
  save_stage 6_final
  write_def $final.def
  write_verilog $final.v -remove_cells $::env(FILL_MASTERS)
  write_sdc -no_timestamp $final.sdc

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $final.spef
  foreach {corner scale} $::env(EXTRACTION_CAP_SCALE) {
    scale_spef $final.spef $corner $final.$corner.spef
  }

  set technology [file join $::build_dir klayout.lyt]
  exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $::env(KLAYOUT_TECH) --output $technology \
    --lef-files $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS) \
    --reference-dir $::build_dir --map-files $::env(PLATFORM_DIR)/sg13g2.map
  exec klayout -zz -rd design_name=$::env(DESIGN_NAME) -rd in_def=$final.def \
    -rd in_files=$::env(GDS_INPUTS) -rd seal_file= -rd out_file=$final.gds \
    -rd tech_file=$technology -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
}
