# ==============================================================================
# handoff_views.tcl   Liberty timing model of one mode and corner
# ==============================================================================
source [file join [file dirname [info script]] stage.tcl]

# Only this corner's libraries are loaded. With several corners in one
# session the model of the fast corner takes the slow clock-to-output.
set corner $::env(HANDOFF_CORNER)
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}

read_db $::env(HANDOFF_DB)
read_spef [file join $::env(HANDOFF_DIR) overlay_engine_$corner.spef]

# SDC_FILE is the hand-off's SDC of the mode without its driving cells,
# because write_timing_model would count the driver into every arc of the
# model.
read_flow_constraints

# HANDOFF_MODEL names both the library and its file. The cell keeps the
# block's name in every mode, so that the top's netlist links to either.
set model $::env(HANDOFF_MODEL)
write_timing_model -library_name $model -cell_name overlay_engine \
  [file join $::env(HANDOFF_DIR) $model.lib]
