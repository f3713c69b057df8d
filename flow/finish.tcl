# ==============================================================================
# finish.tcl   Fill, final database, views and GDS
# ==============================================================================
source [file join [file dirname [info script]] stage.tcl]

set ::clock_tree_built 1
open_stage 5_3_repair
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
filler_placement $::env(FILL_MASTERS)
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Database, DEF, netlist and SDC
# ------------------------------------------------------------------------------
# The DEF is written ahead of extraction, which drops the router's patches.
set final [file join $::build_dir 6_final]
save_stage 6_final
write_def $final.def
write_verilog $final.v -remove_cells $::env(FILL_MASTERS)
write_sdc -no_timestamp $final.sdc

# ------------------------------------------------------------------------------
# Extraction and timing
# ------------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $final.spef
read_spef $final.spef
report_placed_timing 6_final

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------
# KLayout finds the LEF files of its technology relative to the DEF's own
# folder, so the technology file is written beside the DEF. Without that the
# signal vias are lost with no more than a warning.
set technology [file join $::build_dir klayout.lyt]
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $::env(KLAYOUT_TECH) --output $technology \
  --lef-files $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS) \
  --reference-dir $::build_dir --map-files $::env(PLATFORM_DIR)/sg13g2.map

exec klayout -zz -rd design_name=$::env(DESIGN_NAME) -rd in_def=$final.def \
  -rd in_files=$::env(GDS_INPUTS) -rd seal_file= -rd out_file=$final.gds \
  -rd tech_file=$technology -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------
gui::show "save_image -width 1600 [file join $::build_dir 6_final.png]
           gui::set_display_controls {Nets/*} visible false
           gui::set_display_controls {Shape Types/Routing/*} visible false
           gui::set_display_controls {Instances/Physical/*} visible false
           save_image -width 1600 [file join $::build_dir 6_final_placed.png]" false
