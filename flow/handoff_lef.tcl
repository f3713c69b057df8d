# ==============================================================================
# handoff_lef.tcl   Abstract LEF of the routed block
# ==============================================================================
read_db $::env(HANDOFF_DB)

# Each layer that holds a shape becomes one obstruction over the whole block,
# which leaves TopMetal2 to the top.
write_abstract_lef -bloat_occupied_layers [file join $::env(HANDOFF_DIR) overlay_engine.lef]
