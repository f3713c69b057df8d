# ==============================================================================
# electrical.tcl   RC corners and slew and capacitance tables
# ==============================================================================
# Pins over a limit, and pins within a margin of it, from a report of the
# worst pins. OpenSTA's -violators list leaves out a pin whose capacitance is
# less than 1 fF over its limit (its comparison of slack against zero has an
# absolute tolerance of 1e-15 in SI units): on the third pass it hid
# u_bank4.read_data[22]$_DFF_P_/Q at 300.4 fF against 300 fF, which signoff
# then found. The reports here list the worst pins whatever their slack, and
# the counts compare the numbers.
set ::electrical_rows 400

# Rows of a report_check_types table: pin, limit, value, slack.
# A report without its table header, or with a header and no row, is an
# error, so that a changed format can't read as a clean one.
proc electrical_rows {file} {
  set rows {}
  set headers 0
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^Pin\s+Limit\s+\S+\s+Slack} $line]} { incr headers }
    set fields [regsub {\s*\((VIOLATED|MET)\)\s*$} [string trim $line] {}]
    if {[llength $fields] != 4} continue
    lassign $fields pin limit value slack
    if {![string is double -strict $limit] || ![string is double -strict $value]
        || ![string is double -strict $slack]} continue
    lappend rows [list $pin $limit $value $slack]
  }
  close $channel
  if {$headers != 1 || ![llength $rows]} {
    error "$file: $headers table headers and [llength $rows] rows read"
  }
  return $rows
}

# Pins whose value is above (1 - margin/100) of their limit.
proc rows_over {file margin} {
  set over {}
  foreach row [electrical_rows $file] {
    lassign $row pin limit value
    if {$value > $limit * (1.0 - $margin / 100.0)} {
      lappend over $pin
    }
  }
  return $over
}


proc violations {file} {
  return [llength [rows_over $file 0]]
}

# ------------------------------------------------------------------------------
# RC corners
# ------------------------------------------------------------------------------
# One OpenRCX extraction at the rules' nominal values stands for every corner,
# its capacitance unit scaled as EXTRACTION_CAP_SCALE gives (typ is 1).
proc corner_scale {corner} {
  if {$corner eq "typ"} { return 1 }
  foreach {name scale} $::env(EXTRACTION_CAP_SCALE) {
    if {$name eq $corner} { return $scale }
  }
  error "EXTRACTION_CAP_SCALE gives no scale for corner $corner"
}

proc scale_spef {spef corner scaled} {
  set scale  [corner_scale $corner]
  set input  [open $spef]
  set output [open $scaled.part w]
  set units 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $line -> value unit]} {
      set line "*C_UNIT [expr {$value * $scale}] $unit"
      incr units
    }
    puts $output $line
  }
  close $input
  close $output
  if {$units != 1} {
    file delete $scaled.part
    error "$spef has $units *C_UNIT lines, expected one"
  }
  file rename -force $scaled.part $scaled
  return $scaled
}

# Writes PREFIX.CORNER.spef for each RC corner and reads it at that corner.
proc read_spef_at_corners {spef prefix} {
  foreach {corner scale} $::env(EXTRACTION_CAP_SCALE) {
    read_spef -corner $corner [scale_spef $spef $corner $prefix.$corner.spef]
  }
}

# The extraction runs in a session of its own on a copy of the database,
# because extract_parasitics drops the router's patches: on the third pass,
# extracting in the routing session left 9,030 Metal2 minimum-area faults in
# the final layout.
proc extract_at_corners {name} {
  set database [file join $::build_dir $name.odb]
  set spef     [file join $::build_dir $name.spef]
  set script   [file join $::build_dir $name.extract.tcl]
  write_db $database
  set channel [open $script w]
  puts $channel [list read_db $database]
  puts $channel "define_process_corner -ext_model_index 0 X"
  puts $channel [list extract_parasitics -ext_model_file $::env(RCX_RULES)]
  puts $channel [list write_spef $spef]
  close $channel
  exec openroad -no_init -exit -threads $::env(NUM_CORES) $script \
    > [file join $::build_dir $name.extract.log] 2>@1
  file delete $database
  read_spef_at_corners $spef [file join $::build_dir $name]
}

# Run by tclsh: scale one SPEF for a corner (tclsh electrical.tcl SPEF CORNER OUT)
if {[info exists ::argv0] && [file tail $::argv0] eq "electrical.tcl"} {
  if {[llength $::argv] != 3} {
    puts stderr "usage: tclsh electrical.tcl SPEF CORNER OUT"
    exit 2
  }
  scale_spef {*}$::argv
}
