# ==============================================================================
# eco.mk   ECO revision on the routed base database
# ==============================================================================
