# ==============================================================================
# move_cells.tcl   Base database copy with 5% of cells moved
# ==============================================================================
# Run as: DISTURB_START=6_final.odb DISTURB_OUT=moved.odb
#         openroad -exit -no_init move_cells.tcl

read_db $::env(DISTURB_START)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Cells to move
# ------------------------------------------------------------------------------
# Fill cells are left out of the count, as the disturbance check leaves them
# out of its base. Every twentieth of the rest, by name, moves one site east.
set names {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [$master isBlock]} continue
  lappend names [$inst getName]
}
set base 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} { incr base }
}
set wanted [expr {int(ceil(0.05 * $base))}]
set step   [expr {[llength $names] / $wanted}]

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set moved 0
set index 0
foreach name [lsort $names] {
  if {$moved >= $wanted} break
  if {[incr index] % $step} continue
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $site_width}] $y
  incr moved
}

puts [format "move_cells: %d of %d instances without fill moved (%.2f%%)" \
        $moved $base [expr {100.0 * $moved / $base}]]
write_db $::env(DISTURB_OUT)
