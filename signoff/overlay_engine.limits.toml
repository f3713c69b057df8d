# ==============================================================================
# overlay_engine.limits.toml   Specification limits of the overlay engine
# ==============================================================================
kind = "block"
kit  = "ihp-sg13g2"

# Ceiling for the size check, twice the planned 31,000 logic cells, because
# synthesis settings alone move the count by about half.
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# ------------------------------------------------------------------------------
# Clocks by mode
# ------------------------------------------------------------------------------
[timing]
max_delay_ns = 7.30

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 7.30
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name           = ["cfg_clk"]
modes          = ["func"]
period_ns      = 14.60
uncertainty_ns = [0.05, 0.44]

[[timing.clock]]
name           = ["core_clk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name           = ["cfg_clk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.44]

# ------------------------------------------------------------------------------
# Port budgets by interface and mode
# ------------------------------------------------------------------------------
[[timing.port]]
name      = ["pix_*"]
modes     = ["func"]
input_ns  = [0.0, 3.65]
output_ns = [0.0, 3.65]

[[timing.port]]
name      = ["res_*"]
modes     = ["func"]
input_ns  = [0.0, 2.92]
output_ns = [0.0, 2.92]

[[timing.port]]
name      = ["csr_*"]
modes     = ["func"]
input_ns  = [0.0, 6.6]
output_ns = [0.0, 6.6]

[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10

# ------------------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------------------
# Mean core_clk cycles a target in the bench's sustained workload.
[[goal]]
figure = "bench_target_cycles"
max    = 10500

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# Die of 2,102.88 x 1,504.44 um around a core of 2,071.20 x 1,481.76 um, fixed
# at RTL freeze for 52% utilization at 1.4:1.
[[goal]]
figure = "die_area_um2"
max    = 3163657
