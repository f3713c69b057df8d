# ==============================================================================
# move_result_pins.tcl   Base database copy with res_* on the north edge
# ==============================================================================
# Run as: PINS_START=6_final.odb PINS_OUT=north.odb
#         openroad -exit -no_init move_result_pins.tcl
# Only the pin shapes move. The wires still end at the east edge, so the copy
# serves the floorplan and frozen checks and nothing that reads the routing.

read_db $::env(PINS_START)
set block [ord::get_db_block]
set die   [$block getDieArea]
set metal2 [[ord::get_db_tech] findLayer Metal2]

# Metal2 pins as on the south edge, 0.20 x 0.72 um, 2.88 um apart from
# 100 um east of the west die edge.
set width  200
set height 720
set pitch  2880
set x [expr {[$die xMin] + 100000}]
# West to east in the order of eco/north_pins.txt
set names {}
set channel [open eco/north_pins.txt]
foreach line [split [read $channel] \n] {
  set line [string trim $line]
  if {[llength $line] == 1 && [string match res_* $line]} { lappend names $line }
}
close $channel
foreach name $names {
  set bterm [$block findBTerm $name]
  foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $metal2 $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
  $pin setPlacementStatus PLACED
  incr x $pitch
}

puts "move_result_pins: [llength $names] res_* pins on the north edge"
write_db $::env(PINS_OUT)
