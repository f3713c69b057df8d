# ==============================================================================
# make_case.tcl   Placed database filled past the utilization limit
# ==============================================================================
# Run as: UTILIZATION_DB=placed.odb UTILIZATION_CASE=out.odb UTILIZATION_PERCENT=62
#         openroad -exit -no_init make_case.tcl
# Buffers are stacked at the center of the lane strip until the cells and
# SRAMs cover the given share of the core. They overlap and connect to
# nothing, which the floorplan check does not look at, so only its
# utilization line changes.

read_db $::env(UTILIZATION_DB)
set block  [ord::get_db_block]
set target $::env(UTILIZATION_PERCENT)
set master [[ord::get_db] findMaster sg13g2_buf_16]

proc microns {dbu} {
  return [expr {$dbu / double([$::block getDbUnitsPerMicron])}]
}

# ------------------------------------------------------------------------------
# Present utilization
# ------------------------------------------------------------------------------
set used 0.0
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {[$cell getType] eq "CORE_SPACER"} continue
  set used [expr {$used + [microns [$cell getWidth]] * [microns [$cell getHeight]]}]
}
set core      [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set buffer    [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
set count     [expr {int(ceil(($target / 100.0 * $core_area - $used) / $buffer))}]
puts [format "utilization %.1f%%, adding %d sg13g2_buf_16 for %.1f%%" \
        [expr {100.0 * $used / $core_area}] $count $target]
if {$count <= 0} {
  puts "make_case: the database is already at $target% or over"
  exit 1
}

# ------------------------------------------------------------------------------
# Lane strip center
# ------------------------------------------------------------------------------
# The strip lies between the bottom of bank 0 and the top of bank 2.
set north [$block findInst u_bank0.u_sram]
set south [$block findInst u_bank2.u_sram]
if {$north eq "NULL" || $south eq "NULL"} {
  puts "make_case: banks 0 and 2 not found"
  exit 1
}
set x [expr {([$core xMin] + [$core xMax]) / 2}]
set y [expr {([[$north getBBox] yMin] + [[$south getBBox] yMax]) / 2}]

# ------------------------------------------------------------------------------
# Extra buffers
# ------------------------------------------------------------------------------
for {set index 0} {$index < $count} {incr index} {
  set inst [odb::dbInst_create $block $master utilization_extra_$index]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

write_db $::env(UTILIZATION_CASE)
