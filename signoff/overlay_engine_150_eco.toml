# ==============================================================================
# overlay_engine_150_eco.toml   Sign-off of ECO revision 2.0 at 150 MHz
# ==============================================================================
# The ECO budgets come first, because the first port entry that matches binds
# and included files are read in order.
include = ["signoff/overlay_engine_150_eco_budgets.limits.toml",
           "signoff/overlay_engine_150.limits.toml",
           "signoff/power_sources.toml"]
design  = "design.json"

# The ECO revision is the result-stream ECO on the routed base revision.
[vars]
odb  = "build/eco/6_final.odb"
gds  = "build/eco/6_final.gds"
base = "build/flow/6_final.odb"

[files]
synth = "build/flow/results/ihp-sg13g2/overlay_engine/base/1_2_yosys.v"
odb   = "$odb"
gds   = "$gds"

# ------------------------------------------------------------------------------
# Frozen base
# ------------------------------------------------------------------------------
# The ECO moves res_* to the north edge and may size, buffer and move logic
# cells. The key placement can't hold the SRAMs alone, because its exceptions
# would have to name every cell that the ECO moves, so the own check
# scripts/check_sram_placement.tcl compares the SRAMs with the base.
[frozen]
start  = "$base"
keep   = ["ports", "logic", "clock_tree", "outline", "pins"]
except = ["res_*"]
reason = "the ECO on the routed base moves the result stream's pins to the north edge and keeps the RTL, the clock tree, the outline and every other pin"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["eco/constraints/func_150.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift_150.sdc"]

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# The bench runs at design.json's 7.30 ns unless told, so the workload gets
# the grade's period for the power of the 150 MHz grade.
[power]
workload = "test=workload +period_ns=6.667"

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
