# ==============================================================================
# overlay_engine_150.toml   Sign-off of base revision 2.0 at 150 MHz
# ==============================================================================
include = ["signoff/overlay_engine_150.limits.toml", "signoff/power_sources.toml"]
design  = "design.json"

# Release 2.0 is a full-mask layout, built by the flow from rtl/.
[vars]
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[files]
synth = "build/flow/results/ihp-sg13g2/overlay_engine/base/1_2_yosys.v"
odb   = "$odb"
gds   = "$gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func_150.sdc"]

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
