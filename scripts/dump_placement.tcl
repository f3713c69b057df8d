# ==============================================================================
# dump_placement.tcl   Instance boxes of a database for the layout picture
# ==============================================================================
# Run with openroad. Environment: PICTURE_DB, PICTURE_BOXES, and PICTURE_NETS,
# a file of net names one a line (optional), whose routed segments are written
# as boxes "NET wire X0 Y0 X1 Y1".

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set output [open $::env(PICTURE_BOXES) w]

set die [$block getDieArea]
puts $output "die die [expr {[$die xMin] / $scale}] [expr {[$die yMin] / $scale}] [expr {[$die xMax] / $scale}] [expr {[$die yMax] / $scale}]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match "sg13g2_fill*" [$master getName]]} continue
    set box [$inst getBBox]
    puts $output "[$inst getName] [$master getName] [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]"
}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    foreach pin [$term getBPins] {
        set box [$pin getBBox]
        puts $output "[$term getName] port [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]"
    }
}
if {[info exists ::env(PICTURE_NETS)] && $::env(PICTURE_NETS) ne ""} {
    set channel [open $::env(PICTURE_NETS)]
    set names [split [string trim [read $channel]] "\n"]
    close $channel
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "PICTURE_NETS names $name, which the database does not hold"
        }
        if {[$net getWire] eq "NULL"} continue
        set paths [odb::dbWirePathItr]
        set path  [odb::dbWirePath]
        set item  [odb::dbWirePathShape]
        $paths begin [$net getWire]
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $item]} {
                set shape [$item cget -shape]
                if {[$shape isVia]} continue
                puts $output "$name wire [expr {double([$shape xMin]) / $scale}] [expr {double([$shape yMin]) / $scale}] [expr {double([$shape xMax]) / $scale}] [expr {double([$shape yMax]) / $scale}]"
            }
        }
    }
}
close $output
