# ==============================================================================
# build_miter.tcl   Miter of release 1.3 and rtl/ as an AIGER model
# ==============================================================================
# Run with yosys -c. Environment: GOLD_FILES, GATE_FILES, CUT_MODULES, OUT_DIR,
# PDK_ROOT.
# proc and rename are Tcl commands too, so they are called through yosys.

yosys -import

set formal_dir [file dirname [file normalize [info script]]]
set out_dir    $::env(OUT_DIR)
set sram_lib   [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram lib \
                    RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib]

# ------------------------------------------------------------------------------
# One copy of the engine
# ------------------------------------------------------------------------------
# The SRAMs, and the first-level instances of the modules in CUT_MODULES,
# are turned into ports: their outputs become inputs and their inputs
# outputs. Undefined bits, such as those of an out-of-range part select,
# read as 0 in both copies.
proc read_copy {name files cut} {
    global formal_dir sram_lib
    read_liberty -lib $sram_lib
    read_verilog [file join $formal_dir clock_gate_cell.v]
    read_verilog {*}$files
    hierarchy -check -top overlay_engine
    foreach module $cut {
        setattr -mod -set keep_hierarchy 1 $module [format {$paramod\\%s\\*} $module]
    }
    yosys proc
    flatten
    expose -evert {overlay_engine/t:*} {overlay_engine/t:$*} %d {overlay_engine/t:$paramod*} %u
    techmap
    opt -fast
    setundef -zero
    yosys rename overlay_engine $name
    tee -q -o [file join $::out_dir $name.inputs] select -list $name/i:*
    tee -q -o [file join $::out_dir $name.outputs] select -list $name/o:*
    design -stash $name
}

set cut [regexp -all -inline {\S+} $::env(CUT_MODULES)]
read_copy gold [regexp -all -inline {\S+} $::env(GOLD_FILES)] $cut
read_copy gate [regexp -all -inline {\S+} $::env(GATE_FILES)] $cut

# ------------------------------------------------------------------------------
# Miter
# ------------------------------------------------------------------------------
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten gold gate miter

# ------------------------------------------------------------------------------
# Clocks, opening reset and free inputs
# ------------------------------------------------------------------------------
read_verilog -formal -sv [file join $formal_dir equiv_top.sv]
hierarchy -check -top equiv_top
yosys proc
flatten
setundef -undriven -expose

# ------------------------------------------------------------------------------
# Single-clock model
# ------------------------------------------------------------------------------
# Every flip-flop and latch is sampled on the solver's step, so gated clocks,
# the clock gate latches and both clock domains keep their edge order.
clk2fflogic
setundef -init -zero
techmap
opt -fast
dffunmap
aigmap
opt_clean
stat

write_rtlil [file join $out_dir miter.il]
write_aiger -zinit -map [file join $out_dir miter.aim] [file join $out_dir miter.aig]
