# ==============================================================================
# unclock.tcl   A placed register taken off its clock
# ==============================================================================
# The constraint check must fail on a register whose clock pin is left open,
# while it passes the spare registers, whose clock pins are tied.
source [file join [file dirname [info script]] .. .. .. flow stage.tcl]

set ::clock_tree_built 1
open_stage 3_3_detail_place
set register NULL
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_combiner.drops* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    set register $inst
    break
  }
}
if {$register eq "NULL"} {
  error "no register of u_combiner.drops"
}
puts "Clock pin taken off: [$register getName]/CLK"
[$register findITerm CLK] disconnect
check_constraints
