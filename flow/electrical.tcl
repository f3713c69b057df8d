# ==============================================================================
# electrical.tcl   Slew and capacitance read from report_check_types tables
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
