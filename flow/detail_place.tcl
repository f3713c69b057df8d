# ==============================================================================
# detail_place.tcl   Legal placement of every cell
# ==============================================================================
source [file join [file dirname [info script]] stage.tcl]

open_stage 3_2_spares
set_dont_use $::env(DONT_USE_CELLS)

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
improve_placement
optimize_mirroring

# Legalization moves cells by up to a few rows, and a buffer that the global
# placer left in an SRAM halo can move much further. Slew and setup are
# therefore repaired once more on the legal placement, and the repaired
# cells are legalized again.
estimate_parasitics -placement
repair_design -match_cell_footprint -slew_margin $::env(SLEW_MARGIN) \
  -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -match_cell_footprint -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
check_placement -verbose

# New buffers join the supply nets.
global_connect
estimate_parasitics -placement
check_macros
check_supplies 1

report_placed_timing 3_3_detail_place
save_stage 3_3_detail_place
