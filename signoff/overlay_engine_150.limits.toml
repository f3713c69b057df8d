# ==============================================================================
# overlay_engine_150.limits.toml   Limits of the 150 MHz speed grade
# ==============================================================================
# The same engine, outline and kit as overlay_engine.limits.toml, with core_clk
# at 150 MHz and cfg_clk at half of it. The uncertainties are the same in
# nanoseconds. Each port budget keeps its share of its clock's period from the
# requirements (pixel port 50%, result stream 40%, AXI4-Lite 45% of cfg_clk),
# rounded up to 10 ps.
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
max_delay_ns = 6.667

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 6.667
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name           = ["cfg_clk"]
modes          = ["func"]
period_ns      = 13.334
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
input_ns  = [0.0, 3.34]
output_ns = [0.0, 3.34]

[[timing.port]]
name      = ["res_*"]
modes     = ["func"]
input_ns  = [0.0, 2.67]
output_ns = [0.0, 2.67]

[[timing.port]]
name      = ["csr_*"]
modes     = ["func"]
input_ns  = [0.0, 6.01]
output_ns = [0.0, 6.01]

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
# The outline of the 137 MHz grade: a die of 2,102.88 x 1,504.44 um.
[[goal]]
figure = "die_area_um2"
max    = 3163657
