# ==============================================================================
# eco.tcl   Result stream moved to the north edge
# ==============================================================================
source [file join [file dirname [info script]] .. flow stage.tcl]
source [file join [file dirname [info script]] .. flow electrical.tcl]
source [file join [file dirname [info script]] clock_wires.tcl]
source [file join [file dirname [info script]] common.tcl]

# The base's extraction is read ahead of the constraints, because the port
# budgets count from the register nearest the mean clock arrival when the
# SDC is read, and sign-off picks that register with the wires in place.
set ::clock_tree_built 1
read_corners
read_db $::env(ECO_BASE_DB)
read_spef_at_corners [file rootname $::env(ECO_BASE_DB)].spef [file join $::build_dir eco_base]
read_flow_constraints
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# Base instance count
# ------------------------------------------------------------------------------
array set base_count {fill 0 tap 0 cell 0}
foreach inst [$block getInsts] {
  incr base_count([instance_kind [[$inst getMaster] getName]])
}
set base_all   [expr {$base_count(fill) + $base_count(tap) + $base_count(cell)}]
set base_cells $base_count(cell)
puts "Base: $base_all instances, $base_cells without $base_count(fill) fill and $base_count(tap) tap cells"

# ------------------------------------------------------------------------------
# North pin order
# ------------------------------------------------------------------------------
set pin_order {}
set pin_settings {}
set channel [open $::env(ECO_PINS)]
while {[gets $channel line] >= 0} {
  set line [string trim [regsub {#.*$} $line {}]]
  if {$line eq ""} continue
  if {[llength $line] == 2} {
    dict set pin_settings {*}$line
  } else {
    lappend pin_order $line
  }
}
close $channel
foreach key {layer first pitch} {
  if {![dict exists $pin_settings $key]} {
    error "$::env(ECO_PINS) gives no $key"
  }
}

set result_ports [lsort [lmap port [get_ports res_*] {get_full_name $port}]]
if {![llength $result_ports]} {
  error "the design has no res_* ports"
}
if {[lsort -unique $pin_order] ne $result_ports || [llength $pin_order] != [llength $result_ports]} {
  error "$::env(ECO_PINS) lists $pin_order, the design has $result_ports"
}

# The span must lie over the clear north end of the central gap and in the
# west half of the edge, with the floorplan's margin of 20 um at the gap side.
set gap NULL
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box yMax] == [$core yMax]} {
    set gap $box
  }
}
if {$gap eq "NULL"} {
  error "no placement blockage holds the north end of the central gap"
}
set pin_layer [$tech findLayer [dict get $pin_settings layer]]
if {$pin_layer eq "NULL" || [$pin_layer getDirection] ne "VERTICAL"} {
  error "pin layer [dict get $pin_settings layer] is missing or not vertical"
}
set tracks [$block findTrackGrid $pin_layer]
if {$tracks eq "NULL"} {
  error "[$pin_layer getName] has no tracks"
}
set track_x [$tracks getGridX]
set pin_margin 20.0
set west_limit [expr {[um [$gap xMin]] + $pin_margin}]
set east_limit [expr {[um [$die xMax]] / 2.0}]

set pin_x {}
set index 0
foreach name $pin_order {
  set x [expr {[dict get $pin_settings first] + $index * [dict get $pin_settings pitch]}]
  if {$x < $west_limit || $x > $east_limit} {
    error "$name at x = $x um lies outside $west_limit to $east_limit um"
  }
  if {[lsearch -exact -integer $track_x [expr {round($x * $dbu)}]] < 0} {
    error "$name at x = $x um is off the [$pin_layer getName] tracks"
  }
  dict set pin_x $name $x
  incr index
}

# ------------------------------------------------------------------------------
# Endpoints near their setup limit
# ------------------------------------------------------------------------------
# The new wires of the result bus couple to the nets they pass, and the
# release 1.0 ECO and the base flow's own spread each cost a path some
# 30 to 45 ps. Every endpoint of the base within ECO_SETUP_MARGIN of its
# limit at slow, read on the base's extraction, is counted here with no cap
# on the search, and the ECO stops before it changes anything when there are
# more than ECO_SIZING_LIMIT of them, because it would leave the rest short.
if {![string is integer -strict $::env(ECO_SIZING_LIMIT)] || $::env(ECO_SIZING_LIMIT) < 0} {
  error "ECO_SIZING_LIMIT is $::env(ECO_SIZING_LIMIT), not a count"
}
set endpoint_count [sta::endpoint_count]
set near_paths [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count $endpoint_count \
                  -endpoint_path_count 1 -slack_max $::env(ECO_SETUP_MARGIN)]
set near_endpoints [lsort -unique [lmap path $near_paths {get_full_name [get_property $path endpoint]}]]
puts "Endpoints within $::env(ECO_SETUP_MARGIN) ns of their setup limit at slow on the base:\
      [llength $near_endpoints] of $endpoint_count, ECO_SIZING_LIMIT $::env(ECO_SIZING_LIMIT)"
if {[llength $near_endpoints] > $::env(ECO_SIZING_LIMIT)} {
  error "[llength $near_endpoints] endpoints lie within $::env(ECO_SETUP_MARGIN) ns of their setup limit at slow,\
         more than ECO_SIZING_LIMIT ($::env(ECO_SIZING_LIMIT))"
}

# Paths are kept as their cells, because a path object is void once the
# timing is updated.
proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![[$inst getMaster] isBlock]} {
      lappend cells $inst
    }
  }
  return $cells
}

set near {}
foreach path $near_paths {
  lappend near [list [get_property $path slack] [get_full_name [get_property $path endpoint]] [path_cells $path]]
}
unset near_paths

# ------------------------------------------------------------------------------
# State of the base
# ------------------------------------------------------------------------------
# Clock tree cells and registers, which must neither move nor change.
set frozen {}
foreach inst [all_registers] {
  dict set frozen [get_full_name $inst] register
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set frozen [[$iterm getInst] getName] clock
    }
  }
}
if {![dict size $frozen]} {
  error "found no registers or clock tree cells"
}
set_dont_touch [all_registers]

# Registers are found by their dont_touch flag, because OpenSTA and odb
# escape bus indices in instance names differently.
proc is_frozen {inst} {
  return [expr {[$inst isDoNotTouch] || [dict exists $::frozen [$inst getName]]}]
}

remove_fillers
record_state
array set base_state [array get before]

# ------------------------------------------------------------------------------
# Sizing ahead of the route
# ------------------------------------------------------------------------------
# The strongest master of a cell's own family that may be used, or with a
# drive given, the weakest one of at least that drive.
proc strongest {master {target 0}} {
  if {![regexp {^(.*)_([0-9]+)$} $master -> family current]} {
    return $master
  }
  if {$target && $current >= $target} {
    return $master
  }
  set drives {}
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {[regexp "^${family}_(\[0-9\]+)\$" $name -> other] && $other > $current
          && $name ni $::env(DONT_USE_CELLS)} {
        lappend drives $other
      }
    }
  }
  if {![llength $drives]} {
    return $master
  }
  set drives [lsort -integer -unique $drives]
  set chosen [lindex $drives end]
  if {$target} {
    foreach drive $drives {
      if {$drive >= $target} {
        set chosen $drive
        break
      }
    }
  }
  return ${family}_$chosen
}

proc resize {inst master} {
  if {[is_frozen $inst]} {
    error "[$inst getName] is frozen and can't be resized"
  }
  set old [[$inst getMaster] getName]
  $inst swapMaster [[ord::get_db] findMaster $master]
  puts "Resized [$inst getName] from $old to $master"
}

# Cells other than registers, clock tree cells and SRAMs are sized up to the
# strongest of their family, or with a drive given, to at least that drive.
proc upsize_cells {cells {drive 0}} {
  foreach inst $cells {
    if {[is_frozen $inst] || [[$inst getMaster] isBlock]} continue
    set master [[$inst getMaster] getName]
    if {[strongest $master $drive] ne $master} {
      resize $inst [strongest $master $drive]
    }
  }
}

# Every path of the base within the margin has its weak cells sized to a
# drive of at least four before the route.
foreach entry $near {
  lassign $entry slack endpoint cells
  puts [format "Near path  base slow %8.3f ns  %s" $slack $endpoint]
  upsize_cells $cells 4
}
puts "Endpoints within $::env(ECO_SETUP_MARGIN) ns of their limit on the base, sized: [llength $near]"

# ------------------------------------------------------------------------------
# Routing set-up
# ------------------------------------------------------------------------------
routing_setup

# ------------------------------------------------------------------------------
# Result pins
# ------------------------------------------------------------------------------
global_route -start_incremental

# Each pin keeps its shape, turned onto the vertical layer.
set die_top [um [$die yMax]]
foreach name $pin_order {
  set bterm [$block findBTerm $name]
  set boxes [pin_boxes $bterm]
  if {[llength $boxes] != 1} {
    error "$name has [llength $boxes] pin shapes, expected one"
  }
  lassign [lindex $boxes 0] layer x_min y_min x_max y_max
  set width [um [expr {min($x_max - $x_min, $y_max - $y_min)}]]
  set depth [um [expr {max($x_max - $x_min, $y_max - $y_min)}]]
  place_pin -pin_name $name -layer [$pin_layer getName] -location [list [dict get $pin_x $name] $die_top] \
    -pin_size [list $width $depth] -force_to_die_boundary
  lassign [lindex [pin_boxes $bterm] 0] layer x_min y_min x_max y_max
  if {[llength [pin_boxes $bterm]] != 1 || $layer ne [$pin_layer getName] || $y_max != [$die yMax]} {
    error "$name was not placed on the north edge: [pin_boxes $bterm]"
  }
}
puts "Result pins on the north edge: [llength $pin_order], x [dict get $pin_x [lindex $pin_order 0]] to [dict get $pin_x [lindex $pin_order end]] um"

# ------------------------------------------------------------------------------
# Result port drivers
# ------------------------------------------------------------------------------
# The base flow buffered each result port at its east pin, and its hold
# repair put delay cells between some registers and their port buffers. An
# output's port buffer is therefore moved beside the cell that drives it and
# sized to at least the repeater's drive, so that the chain starts there and
# the frozen register drives no long wire on the port's branch. Delay cells on
# that branch are taken out, because the chain's own delay covers the hold
# check, which the repair rounds read at both corners.
if {![regexp {_([0-9]+)$} $::env(ECO_REPEATER) -> repeater_drive]} {
  error "no drive in the repeater's name $::env(ECO_REPEATER)"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc cell_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no input"
}

proc is_buffer {inst} {
  return [expr {![is_frozen $inst] && [regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]}]
}

foreach name $pin_order {
  set bterm [$block findBTerm $name]
  set net   [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT"} {
    foreach load [net_loads $net] {
      if {[is_buffer [$load getInst]]} {
        upsize_cells [list [$load getInst]] $repeater_drive
      }
    }
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
    error "$name is not driven by a port buffer"
  }
  set buffer [$driver getInst]
  set input  [cell_input $buffer]

  while {1} {
    set branch [$input getNet]
    set source [net_driver $branch]
    if {$source eq "NULL"} {
      error "[$buffer getName] on $name has an undriven input"
    }
    set delay_cell [$source getInst]
    if {[is_frozen $delay_cell] || ![string match sg13g2_dlygate* [[$delay_cell getMaster] getName]]
        || [llength [net_loads $branch]] != 1} break
    set upstream [[cell_input $delay_cell] getNet]
    foreach iterm [$branch getITerms] {
      if {$iterm ne $source} {
        reconnect $iterm $upstream
      }
    }
    puts "Delay cell [$delay_cell getName] ([[$delay_cell getMaster] getName]) taken out of $name"
    odb::dbInst_destroy $delay_cell
    odb::dbNet_destroy $branch
  }

  set source_cell [$source getInst]
  lassign [$source_cell getLocation] x y
  $buffer setLocation $x $y
  upsize_cells [list $buffer] $repeater_drive
  puts "Port buffer [$buffer getName] ([[$buffer getMaster] getName]) of $name beside\
        [$source_cell getName] ([[$source_cell getMaster] getName])"

  # A frozen register weaker than the repeater keeps the loads within one
  # repeater hop, and a strong buffer beside it drives the others. On base
  # 1.2 out_valid drove the slice's enable gate 780 um away and had 0.88 ns
  # of slew at its port buffer.
  if {![is_frozen $source_cell] || ![regexp {_([0-9]+)$} [[$source_cell getMaster] getName] -> drive]
      || $drive >= $repeater_drive} continue
  set far {}
  foreach load [net_loads $branch] {
    if {[$load getInst] ne $buffer
        && [distance [center $source_cell] [center [$load getInst]]] > $::env(ECO_REPEATER_DISTANCE)} {
      lappend far $load
    }
  }
  if {![llength $far]} continue
  set stem eco_[string map {[ _ ] {}} $name]_far
  set far_net [new_net ${stem}_net]
  foreach load $far {
    reconnect $load $far_net
  }
  new_cell $stem $::env(ECO_STRONG_BUFFER) [list A $branch X $far_net] [center $source_cell]
  puts "Far loads of [$source_cell getName] on $name: [llength $far] beyond $::env(ECO_REPEATER_DISTANCE) um,\
        driven by $stem ($::env(ECO_STRONG_BUFFER))"
}

# res_tready reaches the slice's enables through one gate, whose fan-out the
# base flow built from x1 cells because the path had room at the east pin.
# Every cell of the input's cone that drives more than one pin, and the
# port's input buffer, are sized to the strongest of their family. With the
# repeater's drive (4) the ECO on the base of ba8bdbe read -0.010 ns on
# res_tready at 150 MHz after its route, and the repair round that would
# size them stopped in its route (DRT-0053), the session's second one.
proc fanout_cone {start} {
  set cone [dict create]
  set nets [list $start]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach load [net_loads $net] {
        set inst [$load getInst]
        set master [$inst getMaster]
        if {[is_frozen $inst] || [$master isBlock] || [$master isSequential] || [dict exists $cone [$inst getName]]} continue
        dict set cone [$inst getName] $inst
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend next [$iterm getNet]
          }
        }
      }
    }
    set nets $next
    if {[dict size $cone] > 2000} {
      error "the cone of [$start getName] passes 2000 cells"
    }
  }
  return [dict values $cone]
}

set cone_gates {}
foreach name $pin_order {
  set bterm [$block findBTerm $name]
  if {[$bterm getIoType] eq "OUTPUT"} continue
  set cone [fanout_cone [$bterm getNet]]
  set branching {}
  foreach inst $cone {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [net_loads [$iterm getNet]]] > 1} {
        lappend branching $inst
      }
    }
  }
  puts "Cone of $name: [llength $cone] cells up to the registers, [llength $branching] of them drive more than one pin"
  set port_buffers [lmap load [net_loads [$bterm getNet]] {$load getInst}]
  upsize_cells [concat $port_buffers $branching]
  lappend cone_gates {*}$branching
}

# ------------------------------------------------------------------------------
# Repeater chains
# ------------------------------------------------------------------------------
# The wires run from the result slice west along the lane strip, then north
# through the central gap. A chain of repeaters follows that path, its last
# stage in the channel below the north SRAM row, because the blockage keeps
# the north end of the gap free of cells. The resizer's own buffering follows
# a Steiner tree across the SRAMs, so the chains are placed here.
set repeater_master [[ord::get_db] findMaster $::env(ECO_REPEATER)]
if {$repeater_master eq "NULL"} {
  error "no master $::env(ECO_REPEATER)"
}
set repeater_distance $::env(ECO_REPEATER_DISTANCE)

set row_top 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMax] <= [$gap yMin] && [$box yMax] > $row_top} {
    set row_top [$box yMax]
  }
}
if {!$row_top} {
  error "no SRAM row below the north end of the gap"
}
set channel_y [um [expr {($row_top + [$gap yMin]) / 2}]]

proc new_repeater {name input output point {master ""}} {
  global block repeater_master dbu
  if {[$block findInst $name] ne "NULL"} {
    error "$name exists in the base"
  }
  set cell [expr {$master eq "" ? $repeater_master : [[ord::get_db] findMaster $master]}]
  set inst [odb::dbInst_create $block $cell $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  lassign $point x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# A gate of the res_tready cone whose family is weaker than the strong buffer
# and that drives more than four pins gets a strong buffer beside it that
# takes its loads. On the base of ba8bdbe the slice's enable gate, a nor2_2,
# drove eight buffers (92 fF, 0.6 ns of slew, 0.52 ns of delay), and
# res_tready read -0.010 ns at 150 MHz after the route with every buffer of
# the cone at drive 4, and -0.000 ns with them at drive 16.
regexp {_([0-9]+)$} $::env(ECO_STRONG_BUFFER) -> strong_drive
set cone_index 0
foreach inst $cone_gates {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master]
      || ![regexp {_([0-9]+)$} [strongest $master] -> top_drive] || $top_drive >= $strong_drive} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [net_loads $net]] <= 4} continue
    set input [new_net eco_cone_[incr cone_index]_net]
    $iterm disconnect
    $iterm connect $input
    lassign [$inst getLocation] x y
    new_repeater eco_cone_$cone_index $input $net [list [um $x] [um $y]] $::env(ECO_STRONG_BUFFER)
    puts "Cone buffer eco_cone_$cone_index ($::env(ECO_STRONG_BUFFER)) on [$net getName] beside [$inst getName] ($master),\
          [llength [net_loads $net]] loads"
  }
}

# Points every repeater_distance or less along the path from the cells on the
# port's net to the channel below the pin.
proc chain_points {net x_pin repeater_distance} {
  global channel_y
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
    set box [[$iterm getInst] getBBox]
    lappend xs [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    lappend ys [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {![llength $xs]} {
    error "[$net getName] has no cell pins"
  }
  set x_cell [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y_cell [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set across [expr {abs($x_pin - $x_cell)}]
  set length [expr {$across + abs($channel_y - $y_cell)}]
  set count  [expr {max(1, int(ceil($length / $repeater_distance)))}]
  set points {}
  for {set step 1} {$step <= $count} {incr step} {
    set along [expr {$length * $step / $count}]
    if {$along <= $across} {
      set x [expr {$x_cell + ($x_pin > $x_cell ? $along : -$along)}]
      set y $y_cell
    } else {
      set x $x_pin
      set y [expr {$y_cell + ($channel_y > $y_cell ? 1 : -1) * ($along - $across)}]
    }
    lappend points [list $x $y]
  }
  return $points
}

# Every cell pin of a net, diodes included, moves to another net. The ports
# keep their nets, because write_verilog names a port's net after the port,
# and a port moved to a new net would leave the old net wired to it as well.
# Register pins are marked dont_touch against resizing, which also bars odb
# from moving them, so the mark is lifted for the move.
proc move_iterms {from to} {
  foreach iterm [$from getITerms] {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $to
    $inst setDoNotTouch $held
  }
}

# An output's chain runs from its driver, moved to a new net, to the port's
# net. An input's runs from the port's net to a new net that takes its loads.
set repeaters 0
set bus_nets {}
foreach name $pin_order {
  set bterm [$block findBTerm $name]
  set net   [$bterm getNet]
  if {$net eq "NULL"} {
    error "$name is not connected"
  }
  set stem   eco_[string map {[ _ ] {}} $name]
  set cells  [new_net ${stem}_0_net]
  lappend bus_nets $net $cells
  if {[$bterm getIoType] eq "OUTPUT"} {
    set points [chain_points $net [dict get $pin_x $name] $repeater_distance]
    move_iterms $net $cells
    set source $cells
    set index 0
    foreach point $points {
      incr index
      set output [expr {$index == [llength $points] ? $net : [new_net ${stem}_${index}_net]}]
      lappend bus_nets $output
      new_repeater ${stem}_$index $source $output $point
      set source $output
    }
  } else {
    set points [chain_points $net [dict get $pin_x $name] $::env(ECO_INPUT_REPEATER_DISTANCE)]
    move_iterms $net $cells
    set source $net
    set index [llength $points]
    foreach point [lreverse $points] {
      set output [expr {$index == 1 ? $cells : [new_net ${stem}_${index}_net]}]
      lappend bus_nets $output
      new_repeater ${stem}_$index $source $output $point $::env(ECO_INPUT_REPEATER)
      set source $output
      incr index -1
    }
  }
  incr repeaters [llength $points]
}
puts "Repeaters: $repeaters on [llength $pin_order] nets, $::env(ECO_REPEATER) at most $repeater_distance um apart on outputs, $::env(ECO_INPUT_REPEATER) at most $::env(ECO_INPUT_REPEATER_DISTANCE) um apart on res_tready"

# Every net of the bus keeps twice the minimum spacing on Metal2 to Metal5,
# a free track beside each of its wires, since its new wires couple to the
# base's wires that they pass. At the minimum spacing, in the build of
# 5dc7db9, two result nets ran 50 um on Metal3 along both sides of a fitter
# net, whose extracted capacitance at slow went from 6.9 to 14.7 fF, and a
# fitter path went from +0.456 to -0.179 ns at 150 MHz.
create_ndr -name eco_bus -spacing {Metal2:Metal5 *2} -width {Metal2:Metal5 *1}
set bus_rule [$block findNonDefaultRule eco_bus]
if {$bus_rule eq "NULL"} {
  error "the rule eco_bus was not made"
}
foreach net [lsort -unique $bus_nets] {
  $net setNonDefaultRule $bus_rule
}
puts "Bus nets with twice the minimum spacing: [llength [lsort -unique $bus_nets]]"
global_connect

legalize_changes
route_changes pins

# ------------------------------------------------------------------------------
# Results on the extracted wires
# ------------------------------------------------------------------------------
# Pins over their slew or capacitance limit, or within ECO_LIMIT_MARGIN
# percent of it, at either corner; setup and hold; the port groups.
set port_groups [list \
  pixel_in   [list -from [get_ports {pix_tvalid pix_tlast pix_tuser[*] pix_tdata[*]}]] \
  pixel_out  [list -to   [get_ports pix_tready]] \
  result_in  [list -from [get_ports res_tready]] \
  result_out [list -to   [get_ports {res_tvalid res_tlast res_tdata[*]}]]]

proc read_results {tag} {
  set faults [read_electrical $tag]
  foreach corner {slow fast} {
    foreach {side delay} {setup max hold min} {
      set slack [worst_slack $corner $delay]
      puts [format "Timing     %-8s %-4s %-5s %8.3f ns" $tag $corner $side $slack]
      if {$slack < 0} {
        incr faults
      }
    }
    foreach {group selection} $::port_groups {
      set paths [find_timing_paths {*}$selection -path_delay max -corner $corner -sort_by_slack]
      if {![llength $paths]} {
        error "the port group $group has no timed path"
      }
      puts [format "Ports      %-8s %-4s %-10s %8.3f ns  %s" $tag $corner $group \
              [get_property [lindex $paths 0] slack] \
              [get_full_name [get_property [lindex $paths 0] endpoint]]]
    }
  }
  return $faults
}

extract_at_corners eco_routed
set faults [read_results routed]

# ------------------------------------------------------------------------------
# Repair on the routed wires
# ------------------------------------------------------------------------------
# The resizer can't be used here: it builds its trees from the stored global
# routes, which the base flow's repair rounds left stale on the nets that they
# changed (RSZ-0074, "found route to 1 pins, expected 2", on a net that the
# ECO never touched). Cells are therefore sized and added by hand.

# A net over a limit, or within the margin of it, gets a strong buffer beside
# its driver where the driver is a register, since registers stay as they are;
# another driver is sized up to the strongest of its family.
set strong_index 0
proc strengthen {net} {
  global block frozen strong_index
  set name [$net getName]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    error "$name has no driving cell"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![is_frozen $inst]} {
    if {[strongest $master] eq $master} {
      puts "Strong driver: $name is driven by $master, the strongest of its family"
    } else {
      resize $inst [strongest $master]
    }
    return
  }
  # The driver moves to a new net and the buffer drives the old one, which
  # keeps a port's net named after the port.
  set input [new_net eco_strong_[incr strong_index]_net]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $driver disconnect
  $driver connect $input
  $inst setDoNotTouch $held
  lassign [$inst getLocation] x y
  new_repeater eco_strong_$strong_index $input $net [list [um $x] [um $y]] $::env(ECO_STRONG_BUFFER)
  puts "Strong driver: eco_strong_$strong_index on $name beside [$inst getName]"
}

set tag routed
for {set round 1} {$faults && $round <= 3} {incr round} {
  record_state
  global_route -start_incremental
  foreach net [over_limit_nets $tag] {
    strengthen $net
  }
  foreach {group selection} $port_groups {
    set paths [find_timing_paths {*}$selection -path_delay max -corner slow -sort_by_slack]
    if {[llength $paths] && [get_property [lindex $paths 0] slack] < 0} {
      upsize_cells [path_cells [lindex $paths 0]]
    }
  }
  global_connect
  legalize_changes
  set tag repair_$round
  route_changes $tag
  extract_at_corners eco_$tag
  set faults [read_results $tag]
}

# ------------------------------------------------------------------------------
# Result ports
# ------------------------------------------------------------------------------
set result_objects [dict create]
foreach port [get_ports res_*] {
  dict set result_objects [get_full_name $port] $port
}
foreach name $pin_order {
  set port [dict get $result_objects $name]
  if {[get_property $port direction] eq "input"} {
    set selection [list -from $port]
    set far_end endpoint
  } else {
    set selection [list -to $port]
    set far_end startpoint
  }
  set figures {}
  foreach {corner delay} {slow max fast min} {
    set paths [find_timing_paths {*}$selection -path_delay $delay -corner $corner]
    if {![llength $paths]} {
      error "$name has no timed path at $corner"
    }
    lappend figures [get_property [lindex $paths 0] slack] [get_full_name [get_property [lindex $paths 0] $far_end]]
  }
  lassign $figures setup cell hold
  puts [format "Result port %-14s slow setup %8.3f ns  fast hold %8.3f ns  %s" $name $setup $hold $cell]
}

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
set antenna_nets [antenna_rounds]

# ------------------------------------------------------------------------------
# Changes against the base
# ------------------------------------------------------------------------------
set added   [dict create]
set resized [dict create]
set moved   [dict create]
set frozen_changed {}
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {[instance_kind $master] eq "fill"} continue
  if {![info exists base_state($name)]} {
    dict incr added [master_kind $master]
    continue
  }
  lassign $base_state($name) old_master old_location
  if {$old_master ne $master} {
    dict incr resized [master_kind $master]
  } elseif {$old_location ne [$inst getLocation]} {
    dict incr moved [master_kind $master]
  } else {
    continue
  }
  if {[is_frozen $inst]} {
    lappend frozen_changed $name
  }
}
set removed 0
foreach name [array names base_state] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}

set touched [expr {[tcl::mathop::+ 0 {*}[dict values $added]] + [tcl::mathop::+ 0 {*}[dict values $resized]]
                   + [tcl::mathop::+ 0 {*}[dict values $moved]] + $removed}]
set report [open [report_file eco_changes.rpt] w]
puts $report [format "%-28s %8d" "base instances" $base_all]
puts $report [format "%-28s %8d" "base fill cells" $base_count(fill)]
puts $report [format "%-28s %8d" "base tap cells" $base_count(tap)]
puts $report [format "%-28s %8d" "base without fill and taps" $base_cells]
puts $report ""
foreach {change counts} [list added $added resized $resized moved $moved] {
  dict for {kind count} $counts {
    puts $report [format "%-8s %-19s %8d" $change $kind $count]
  }
}
puts $report [format "%-28s %8d" "removed" $removed]
puts $report ""
puts $report [format "%-28s %8d  %5.2f%% of %d, %5.2f%% of %d" "touched" $touched \
                [expr {100.0 * $touched / $base_cells}] $base_cells \
                [expr {100.0 * $touched / $base_all}] $base_all]
puts $report [format "%-28s %8d" "router violations" [router_markers]]
puts $report [format "%-28s %8d" "antenna nets" $antenna_nets]
close $report
set channel [open [report_file eco_changes.rpt]]
puts [read $channel]
close $channel

if {[llength $frozen_changed]} {
  error "frozen cells changed: [join [lrange $frozen_changed 0 19] {, }]"
}
if {$touched > 0.04 * $base_cells} {
  error "$touched instances touched, over 4% of $base_cells"
}

# ------------------------------------------------------------------------------
# Fill and final views
# ------------------------------------------------------------------------------
filler_placement $::env(FILL_MASTERS)
check_placement -verbose
global_connect

write_final_views
