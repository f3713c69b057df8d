# ==============================================================================
# synth.tcl   Plain flat synthesis of a patched RTL copy
# ==============================================================================

yosys read_liberty -lib $::env(STDCELL_SLOW)
yosys read_liberty -lib $::env(SRAM_SLOW)
foreach file $::env(RTL) {
    yosys read_verilog $file
}

yosys synth -top overlay_engine -flatten

# Registers take the name of the signal that they hold, as in the flow's
# netlist, because the check groups them by name.
yosys rename -wire

yosys dfflibmap -liberty $::env(STDCELL_SLOW)
yosys abc -liberty $::env(STDCELL_SLOW)
yosys setundef -zero
yosys hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
yosys opt_clean -purge

yosys write_verilog -noattr -noexpr $::env(NETLIST)
