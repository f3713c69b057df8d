# ==============================================================================
# check_read_path.tcl   Register stages from SRAM read data to accumulators
# ==============================================================================

proc fail {message} {
    puts "READ-PATH FAIL: $message"
    exit 1
}

foreach name {NETLIST LIBS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
if {![file readable $::env(NETLIST)]} {
    fail "cannot read $::env(NETLIST)"
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
foreach lib $::env(LIBS) {
    if {[catch {read_liberty $lib} message]} {
        fail "cannot read $lib: $message"
    }
}
if {[catch {read_verilog $::env(NETLIST)} message]} {
    fail "cannot read $::env(NETLIST): $message"
}
if {[catch {link_design -no_black_boxes overlay_engine} linked] || $linked != 1} {
    fail "cannot link overlay_engine in $::env(NETLIST)"
}

# Expected stages
set stages {
    1 {u_bank*.read_data}
    2 {u_feeder.g_word[*].west_pixels u_feeder.g_word[*].east_pixels}
    3 {u_feeder.g_group[*].g_pixel[*].above u_feeder.g_group[*].g_pixel[*].below}
    4 {g_lane[*].u_lane.product}
    5 {g_lane[*].u_lane.accumulator}
}
set depth [llength [dict keys $stages]]
set accumulator_group [lindex [dict get $stages $depth] 0]

# Register names are grouped with the cell suffix, the bit and every index
# removed, so u_bank3.read_data[7]$_DFF_P_ falls under u_bank*.read_data.
proc group_of {name} {
    regsub {\$.*$} $name {} name
    regsub {\[[0-9]+\]$} $name {} name
    regsub -all {[0-9]+} $name {*} name
    return $name
}

# ------------------------------------------------------------------------------
# Registers and SRAM outputs
# ------------------------------------------------------------------------------
# Only D is followed. Scan data and scan enable belong to the chains, and
# clock gates are not registers, so the walk stops at their enable.
proc data_pin {cell} {
    return [get_pins -of_objects $cell -filter "lib_pin_name==D"]
}

set registers {}
set accumulators {}
foreach cell [all_registers -cells] {
    if {[get_property [get_property $cell liberty_cell] is_memory]} continue
    set name [get_full_name $cell]
    if {[llength [data_pin $cell]] != 1} {
        fail "register $name ([get_property $cell ref_name]) has no D pin"
    }
    dict set registers $name $cell
    if {[group_of $name] eq $accumulator_group} {
        lappend accumulators $name
    }
}
puts "READ-PATH: [dict size $registers] registers, [llength $accumulators] accumulator registers"
if {[llength $accumulators] == 0} {
    fail "no accumulator register found"
}

set sram_outputs {}
set sram_bits {}
for {set bank 0} {$bank < 8} {incr bank} {
    set sram [get_cells -quiet "u_bank$bank.u_sram"]
    if {[llength $sram] != 1} {
        fail "SRAM u_bank$bank.u_sram is missing"
    }
    set bits 0
    foreach pin [get_pins -of_objects $sram -filter "direction==output"] {
        if {[regexp {^A_DOUT\[[0-9]+\]$} [get_property $pin lib_pin_name]]} {
            lappend sram_outputs $pin
            dict set sram_bits [get_full_name $pin] 0
            incr bits
        }
    }
    if {$bits != 64} {
        fail "u_bank$bank.u_sram has $bits A_DOUT pins, not 64"
    }
}

# ------------------------------------------------------------------------------
# Forward stages from A_DOUT
# ------------------------------------------------------------------------------
# A register's stage is its shortest register depth from A_DOUT. The walk
# goes on through the whole fanout so that loops and later stages are seen.
set forward {}
set frontier $sram_outputs
set stage 0
while {[llength $frontier] > 0} {
    incr stage
    set next {}
    foreach pin [get_fanout -from $frontier -endpoints_only -flat] {
        if {[get_property $pin lib_pin_name] ne "D"} continue
        set name [get_full_name [$pin instance]]
        if {![dict exists $registers $name] || [dict exists $forward $name]} continue
        dict set forward $name $stage
        lappend next {*}[get_pins -of_objects [dict get $registers $name] -filter "direction==output"]
    }
    set frontier $next
}

# ------------------------------------------------------------------------------
# Backward distance to the accumulators
# ------------------------------------------------------------------------------
set backward {}
set frontier {}
foreach name $accumulators {
    dict set backward $name 0
    lappend frontier [data_pin [dict get $registers $name]]
}
set distance 0
while {[llength $frontier] > 0} {
    incr distance
    set next {}
    foreach pin [get_fanin -to $frontier -flat] {
        if {[get_property $pin direction] ne "output"} continue
        if {[dict exists $sram_bits [get_full_name $pin]]} {
            dict set sram_bits [get_full_name $pin] 1
            continue
        }
        set name [get_full_name [$pin instance]]
        if {![dict exists $registers $name] || [dict exists $backward $name]} continue
        dict set backward $name $distance
        lappend next [data_pin [dict get $registers $name]]
    }
    set frontier $next
}

# ------------------------------------------------------------------------------
# Stages found
# ------------------------------------------------------------------------------
set failures {}

set reached 0
dict for {bit found} $sram_bits {
    if {$found} {
        incr reached
    } else {
        puts "READ-PATH: $bit reaches no accumulator register"
    }
}
puts "READ-PATH: $reached of [llength $sram_outputs] A_DOUT bits reach accumulator registers"
if {$reached < [llength $sram_outputs]} {
    lappend failures "[expr {[llength $sram_outputs] - $reached}] A_DOUT bits reach no accumulator register"
}

set depths {}
foreach name $accumulators {
    if {[dict exists $forward $name]} {
        dict incr depths [dict get $forward $name]
    } else {
        dict incr depths none
    }
}
dict for {found count} $depths {
    if {$found eq "none"} {
        puts "READ-PATH: $count accumulator registers not reached from A_DOUT"
        lappend failures "$count accumulator registers not reached from A_DOUT"
    } else {
        puts "READ-PATH: $count accumulator registers at depth $found"
        if {$found != $depth} {
            lappend failures "$count accumulator registers at depth $found, not $depth"
        }
    }
}

# Every register on a path from A_DOUT to an accumulator is counted at its
# shortest depth. The copies' end pixels reach a lane only by shifting, so
# they sit on longer paths too and are still stage 3.
set groups {}
dict for {name stage} $forward {
    if {[dict exists $backward $name]} {
        dict incr groups "$stage [group_of $name]"
    }
}
set misplaced 0
foreach key [lsort -dictionary [dict keys $groups]] {
    lassign $key stage group
    set count [dict get $groups $key]
    if {[dict exists $stages $stage] && $group in [dict get $stages $stage]} {
        puts "READ-PATH stage $stage: $count $group"
    } else {
        puts "READ-PATH stage $stage: $count $group (not allowed)"
        incr misplaced
    }
}
if {$misplaced > 0} {
    lappend failures "$misplaced register groups at a stage not their own"
}

set missing 0
dict for {stage expected} $stages {
    foreach group $expected {
        if {![dict exists $groups "$stage $group"]} {
            puts "READ-PATH stage $stage: no $group"
            incr missing
        }
    }
}
if {$missing > 0} {
    lappend failures "$missing register groups missing from their stage"
}

if {[llength $failures] > 0} {
    fail [join $failures "; "]
}
puts "READ-PATH PASS: $reached A_DOUT bits reach [llength $accumulators] accumulator registers through $depth register stages"
exit 0
