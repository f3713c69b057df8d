# ==============================================================================
# overlay_engine_eco.toml   Sign-off configuration of ECO revision 1.3
# ==============================================================================
# The ECO budgets come first, because the first port entry that matches binds
# and included files are read in order.
include = ["signoff/overlay_engine_eco_budgets.limits.toml",
           "signoff/overlay_engine.limits.toml",
           "signoff/power_sources.toml"]
design  = "design.json"

# ECO revision 1.3 is the same metal-only change on ECO revision 1.2.
[vars]
odb   = "build/metal_eco/eco/6_final.odb"
gds   = "build/metal_eco/eco/6_final.gds"
start = "build/eco/6_final.odb"

[files]
synth = "build/synth_release/results/ihp-sg13g2/overlay_engine/base/1_2_yosys.v"
odb   = "$odb"
gds   = "$gds"

# ------------------------------------------------------------------------------
# Frozen start
# ------------------------------------------------------------------------------
# As for base revision 1.3, against ECO revision 1.2. The result-stream ECO's
# own frozen table against base revision 1.2 runs in
# signoff/overlay_engine_eco_1_2.toml.
[frozen]
start  = "$start"
keep   = ["base_layers", "ports", "pins", "outline", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.3 is a metal-only ECO on ECO revision 1.2: the same cells in the same places, fill, tie and tap cells included, the same ports, pins, outline and clock tree, and new shapes on Metal1 to Metal4 and Via1 to Via3 only"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["eco/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The kit's Liberty gives A_DOUT a maximum capacitance of 6.4e-14 pF, a unit
# slip against its own load tables, which end at 0.064 pF. The flow reads a
# copy with 0.064 pF and the SDC sets that limit on these pins.
[[timing.macro_pin]]
name   = ["u_bank*.u_sram/A_DOUT*"]
reason = "the kit's view limits A_DOUT to 6.4e-14 pF, which no cell meets; held to the SDC's 0.064 pF"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["core_rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "both resets are asynchronous pins sampled as data by a two-stage synchronizer in their own domain"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------
# No register has a field in these bits, and CONFIG holds 12 in bits 31:24,
# so only bits 26 and 27 of the byte are ever 1.
[[allow]]
what   = "constant_output"
names  = ["csr_rdata[24]", "csr_rdata[25]", "csr_rdata[28]", "csr_rdata[29]", "csr_rdata[30]", "csr_rdata[31]"]
reason = "reserved read data bits, 0 in every register"
