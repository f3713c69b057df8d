# ==============================================================================
# floorplan.tcl   Outline, SRAM rows, keep-outs and pins
# ==============================================================================
source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] macro_diodes.tcl]

read_corners
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
# The synthesized netlist without its src attributes, which hold the path of
# the RTL copy (flow.mk)
read_verilog [file join $::build_dir 1_synth.v]
link_design $::env(DESIGN_NAME)
read_flow_constraints
check_constraints

# ------------------------------------------------------------------------------
# Outline and tracks
# ------------------------------------------------------------------------------
initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) \
  -site $::env(PLACE_SITE)

# The platform's tracks miss the cells' grid. Metal1 to Metal5 get the cells'
# own pitches, 0.48 um across and 0.42 um up. TopMetal2 gets none, because it
# belongs to the top level.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ------------------------------------------------------------------------------
# SRAM rows
# ------------------------------------------------------------------------------
# Bank pair p holds banks 2p (west) and 2p+1 (east). From north to south the
# rows hold pairs 2 and 0 in R0, with their pins facing south, and pairs 1
# and 3 in MX, with their pins facing north. The inner rows face the lane
# strip, and each outer row faces the back of an inner one across a channel.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

set sram_master [[ord::get_db] findMaster $::env(SRAM_MASTER)]
set sram_width  [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set channel     $::env(SRAM_CHANNEL_UM)

#          pair  bottom edge                                                 orientation
set rows [list \
           2     [expr {$core_top - $sram_height}]                             R0 \
           0     [expr {$core_top - 2 * $sram_height - $channel}]              R0 \
           1     [expr {$core_bottom + $sram_height + $channel}]               MX \
           3     $core_bottom                                                  MX]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} continue
  if {![regexp {(?:^|[./])u_bank([0-7])[./]u_sram$} [$inst getName] -> index]} {
    error "SRAM [$inst getName] is not the u_sram of a bank u_bank0 to u_bank7"
  }
  if {[dict exists $banks $index]} {
    error "bank $index holds two SRAMs"
  }
  dict set banks $index $inst
}
if {[dict size $banks] != 8} {
  error "found [dict size $banks] bank SRAMs, expected 8"
}

foreach {pair bottom orientation} $rows {
  foreach index [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    set inst [dict get $banks $index]
    if {$index % 2 == 0} {
      set left $core_left
    } else {
      set left [expr {$core_right - $sram_width}]
    }
    place_macro -macro_name [$inst getName] -location [list $left $bottom] \
      -orientation $orientation -exact
    $inst setPlacementStatus FIRM
  }
}

check_macros

# ------------------------------------------------------------------------------
# Netlist clean-up
# ------------------------------------------------------------------------------
eliminate_dead_logic

# Ties come after the SRAMs, so that each SRAM tie-off lands at its pin, and
# before buffer removal, because one tie can drive buffers to several outputs.
set tie_lo [lindex $::env(TIELO_CELL_AND_PORT) 0]
set tie_hi [lindex $::env(TIEHI_CELL_AND_PORT) 0]
set tie_lo_pin [get_lib_pins */$tie_lo/[lindex $::env(TIELO_CELL_AND_PORT) 1]]
set tie_hi_pin [get_lib_pins */$tie_hi/[lindex $::env(TIEHI_CELL_AND_PORT) 1]]
repair_tie_fanout -separation $::env(TIE_SEPARATION) [lindex $tie_lo_pin 0]
repair_tie_fanout -separation $::env(TIE_SEPARATION) [lindex $tie_hi_pin 0]

if {$::env(REMOVE_ABC_BUFFERS)} {
  remove_buffers
}

# ------------------------------------------------------------------------------
# Rows and keep-outs
# ------------------------------------------------------------------------------
# Rows are cut around each SRAM with its halo, so no cell can be placed in it.
cut_rows -halo_width_x $::env(SRAM_HALO_X_UM) -halo_width_y $::env(SRAM_HALO_Y_UM)

# A site beside each SRAM input is kept free for its antenna diode, which the
# global route stage puts there (macro_diodes.tcl).
reserve_guard_sites

# The north end of the central gap, beside banks 4 and 5, stays free of logic
# for the result bus that a later revision brings in from the north edge.
set gap_left   [expr {$core_left + $sram_width}]
set gap_right  [expr {$core_right - $sram_width}]
set gap_bottom [expr {$core_top - $sram_height}]
create_blockage -region [list $gap_left $gap_bottom $gap_right $core_top]

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# The pixel and result streams enter at the lane strip, between the inner
# SRAM rows. AXI4-Lite, scan and test controls leave through the south end of
# the central gap, with clocks and resets at its center. The north edge is
# kept free for the later result bus.
set strip_bottom [expr {$core_bottom + 2 * $sram_height + $channel}]
set strip_top    [expr {$core_top - 2 * $sram_height - $channel}]
set center       [expr {($core_left + $core_right) / 2}]

set pin_margin 20.0
set strip_span "[expr {$strip_bottom + $pin_margin}]-[expr {$strip_top - $pin_margin}]"
set clock_span "[expr {$center - 10}]-[expr {$center + 10}]"
set csr_span   "[expr {$gap_left + $pin_margin}]-[expr {$center - 15}]"
set scan_span  "[expr {$center + 15}]-[expr {$gap_right - $pin_margin}]"

set_io_pin_constraint -region left:$strip_span -pin_names {
  pix_tvalid pix_tready pix_tlast pix_tuser[*] pix_tdata[*]}
set_io_pin_constraint -region right:$strip_span -pin_names {
  res_tvalid res_tready res_tlast res_tdata[*]}
set_io_pin_constraint -region bottom:$clock_span -pin_names {
  core_clk cfg_clk core_rst_n cfg_rst_n}
set_io_pin_constraint -region bottom:$csr_span -pin_names {csr_*}
set_io_pin_constraint -region bottom:$scan_span -pin_names {
  scan_en test_mode scan_in[*] scan_out[*]}
exclude_io_pin_region -region top:*

place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V)

check_pins_placed

report_design_area
save_stage 2_1_floorplan
