# ==============================================================================
# move_sram.tcl   Base database copy with one SRAM moved
# ==============================================================================
# Run as: SRAM_MOVE_START=6_final.odb SRAM_MOVE_OUT=moved.odb
#         openroad -exit -no_init move_sram.tcl

read_db $::env(SRAM_MOVE_START)
set block [ord::get_db_block]

# Bank 5 moves one site west, off the east core edge. A FIRM instance can't
# move, so its status is lowered for the move and then restored.
set sram [$block findInst u_bank5.u_sram]
set status [$sram getPlacementStatus]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$sram getLocation] x y
$sram setPlacementStatus PLACED
$sram setLocation [expr {$x - $site_width}] $y
$sram setPlacementStatus $status

puts "move_sram: [$sram getName] moved [expr {double($site_width) / [$block getDbUnitsPerMicron]}] um west"
write_db $::env(SRAM_MOVE_OUT)
