# ==============================================================================
# spares.tcl   Spare cell clusters ahead of legalization
# ==============================================================================
source [file join [file dirname [info script]] stage.tcl]

open_stage 3_2_resize
set block [ord::get_db_block]
set core  [$block getCoreArea]
set units [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::units)}]
}

# ------------------------------------------------------------------------------
# Spare area
# ------------------------------------------------------------------------------
# The strip lies between the SRAM rows and the gap between the SRAM columns.
# The keep-out is the hard blockage along the north edge.
set strip_bottom [um [$core yMin]]
set strip_top    [um [$core yMax]]
set gap_west     [um [$core xMin]]
set gap_east     [um [$core xMax]]
set center_x     [expr {([um [$core xMin]] + [um [$core xMax]]) / 2.0}]
set middle       [expr {([um [$core yMin]] + [um [$core yMax]]) / 2.0}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[um [$box yMax]] < $middle} { set strip_bottom [expr {max($strip_bottom, [um [$box yMax]])}] }
  if {[um [$box yMin]] > $middle} { set strip_top    [expr {min($strip_top, [um [$box yMin]])}] }
  if {[um [$box xMax]] < $center_x} { set gap_west [expr {max($gap_west, [um [$box xMax]])}] }
  if {[um [$box xMin]] > $center_x} { set gap_east [expr {min($gap_east, [um [$box xMin]])}] }
}
set keep_out [um [$core yMax]]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box yMax] == [$core yMax]} {
    set keep_out [um [$box yMin]]
  }
}
puts [format "Spare area: strip y %.2f to %.2f um, gap x %.2f to %.2f um, keep-out from y %.2f um" \
        $strip_bottom $strip_top $gap_west $gap_east $keep_out]

# ------------------------------------------------------------------------------
# Cluster points
# ------------------------------------------------------------------------------
# Eight columns and four rows over the strip, one in the gap south of it, and
# one in the east half of the gap north of it, clear of the result bus's
# route along the west half.
set points {}
set width [expr {[um [$core xMax]] - [um [$core xMin]]}]
for {set row 0} {$row < 4} {incr row} {
  for {set column 0} {$column < 8} {incr column} {
    lappend points [list [expr {[um [$core xMin]] + ($column + 0.5) * $width / 8}] \
                         [expr {$strip_bottom + ($row + 0.5) * ($strip_top - $strip_bottom) / 4}]]
  }
}
lappend points [list [expr {($gap_west + $gap_east) / 2}] [expr {([um [$core yMin]] + $strip_bottom) / 2}]]
lappend points [list [expr {($center_x + $gap_east) / 2}] [expr {($strip_top + $keep_out) / 2}]]

# ------------------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------------------
# Cell, the tie of its inputs and the pins on it, offset from the point. The
# register's clock, reset and scan pins are tied low, so it is no sink of the
# tree and in no chain.
set kit {
  flop  sg13g2_sdfrbpq_1 {0 {D SCD SCE CLK RESET_B}}  {0 0}
  nand2 sg13g2_nand2_1   {1 {A B}}                     {-8 0}
  nor2  sg13g2_nor2_1    {1 {A B}}                     {-6 0}
  and2  sg13g2_and2_1    {1 {A B}}                     {-4 0}
  or2   sg13g2_or2_1     {1 {A B}}                     {-2 0}
  mux2  sg13g2_mux2_1    {2 {A0 A1 S}}                 {2 4}
  inv_a sg13g2_inv_1     {0 {A}}                       {4 4}
  inv_b sg13g2_inv_1     {0 {A}}                       {6 4}
  buf   sg13g2_buf_4     {0 {A}}                       {8 4}
}

proc new_cell {name master connections x y} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "instance $name of $master can't be made"
  }
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  $inst setLocation [expr {round($x * $::units)}] [expr {round($y * $::units)}]
  $inst setPlacementStatus PLACED
  return $inst
}

set spares {}
set cluster 0
foreach point $points {
  lassign $point x y
  set ties {}
  for {set tie 0} {$tie < 3} {incr tie} {
    set net [odb::dbNet_create $block spare_${cluster}_tie${tie}_net]
    lappend ties $net
    lappend spares [new_cell spare_${cluster}_tie$tie sg13g2_tielo [list L_LO $net] \
                      [expr {$x - 4 + 4 * $tie}] [expr {$y - 4}]]
  }
  foreach {kind master tied offset} $kit {
    lassign $tied tie pins
    set connections {}
    foreach pin $pins {
      lappend connections $pin [lindex $ties $tie]
    }
    lappend spares [new_cell spare_${cluster}_$kind $master $connections \
                      [expr {$x + [lindex $offset 0]}] [expr {$y + [lindex $offset 1]}]]
  }
  incr cluster
}
puts "Spare cells: $cluster clusters, [llength $spares] cells"

# global_connect skips cells marked dont_touch, so the mark comes after it.
global_connect
foreach inst $spares {
  $inst setDoNotTouch 1
}
save_stage 3_2_spares
