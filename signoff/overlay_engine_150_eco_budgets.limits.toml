# ==============================================================================
# overlay_engine_150_eco_budgets.limits.toml   ECO port budgets at 150 MHz
# ==============================================================================
# Read ahead of the locked limits of the grade, because the first port entry
# that matches a name binds. The shares of the period are those of the 137 MHz
# ECO budgets (pixel port 65%, result stream 50%), rounded up to 10 ps.

[[timing.port]]
name      = ["pix_*"]
modes     = ["func"]
input_ns  = [0.0, 4.34]
output_ns = [0.0, 4.34]

[[timing.port]]
name      = ["res_*"]
modes     = ["func"]
input_ns  = [0.0, 3.34]
output_ns = [0.0, 3.34]
