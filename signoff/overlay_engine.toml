# ==============================================================================
# overlay_engine.toml   Sign-off configuration of the base revision
# ==============================================================================
include = ["signoff/overlay_engine.limits.toml", "signoff/power_sources.toml"]
design  = "design.json"

# Base revision 1.1 is the functional ECO on the start, the base layout of
# release 1.0, and equivalence is proved against the synthesized 1.1 RTL.
[vars]
odb   = "build/functional_eco/6_final.odb"
gds   = "build/functional_eco/6_final.gds"
start = "build/flow/6_final.odb"

[files]
synth = "build/synth_release/results/ihp-sg13g2/overlay_engine/base/1_2_yosys.v"
odb   = "$odb"
gds   = "$gds"

# ------------------------------------------------------------------------------
# Frozen start
# ------------------------------------------------------------------------------
# The functional ECO adds cells on free sites and moves none. Excepted from
# the clock tree: the new register, whose clock pin is a new sink of one
# leaf, and the spare registers, which the tree counts as added though their
# clock pins are tied low. The fill cells taken out where new cells stand
# are no part of signoff's placement check.
[frozen]
start  = "$start"
keep   = ["ports", "clock_tree", "outline", "pins", "placement"]
except = ["u_combiner.status_backpressure$_SDFF_PN0_", "spare_*_flop"]
reason = "the functional ECO of release 1.1 adds STATUS.BACKPRESSURE, whose register is the one new sink of the clock tree, and spare cells with tied clocks, without moving a cell or changing the clock tree's cells, the ports or the pins"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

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
