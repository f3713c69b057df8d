# ==============================================================================
# handoff_sdc.tcl   Stand-alone SDC of one mode for the hand-off
# ==============================================================================
source [file join [file dirname [info script]] stage.tcl]

# ------------------------------------------------------------------------------
# Corners and parasitics
# ------------------------------------------------------------------------------
# The port budgets count from the register nearest the mean clock arrival.
# All three RC corners are loaded, so that the register chosen is the one
# nearest the mean at every corner.
set corners [dict keys $::env(HANDOFF_LIBS)]
define_corners {*}$corners
dict for {corner libs} $::env(HANDOFF_LIBS) {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}

read_db $::env(HANDOFF_DB)

foreach corner $corners {
  read_spef -corner $corner [file join $::env(HANDOFF_DIR) overlay_engine_$corner.spef]
}

# ------------------------------------------------------------------------------
# Mode constraints
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
read_flow_constraints

# write_sdc gives every value as a number and every object by name, so the
# file needs neither the project's SDC nor the signoff helper it sources.
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_SDC)
