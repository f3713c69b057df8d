# ==============================================================================
# overlay_engine_eco_budgets.limits.toml   Port budgets of the ECO revision
# ==============================================================================
# Read ahead of the locked limits, because the first port entry that matches
# a name binds. Both budgets are tighter than the base revision's.

[[timing.port]]
name      = ["pix_*"]
modes     = ["func"]
input_ns  = [0.0, 4.75]
output_ns = [0.0, 4.75]

[[timing.port]]
name      = ["res_*"]
modes     = ["func"]
input_ns  = [0.0, 3.65]
output_ns = [0.0, 3.65]
