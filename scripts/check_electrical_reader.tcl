# ==============================================================================
# check_electrical_reader.tcl   The flow's reader of slew and capacitance tables
# ==============================================================================
# Runs flow/electrical.tcl in tclsh on two committed reports: a table written
# by the flow on the third pass, whose one pin is 0.4 fF over its limit and is
# counted, and a table whose row can't be read, which must stop the reader.
set root [file dirname [file dirname [file normalize [info script]]]]
source [file join $root flow electrical.tcl]
set cases [file join $root tests cases electrical]
set failures 0

set good [file join $cases capacitance_slow.rpt]
set count [violations $good]
set near [llength [rows_over $good 5]]
puts "capacitance_slow.rpt: [llength [electrical_rows $good]] rows, $count over, $near within 5%"
if {$count != 1 || $near != 4} {
  puts "FAIL: expected 1 pin over the limit and 4 within 5% of it"
  incr failures
}

set bad [file join $cases no_rows.rpt]
if {[catch {electrical_rows $bad} message]} {
  puts "no_rows.rpt: stopped as it should: $message"
} else {
  puts "FAIL: no_rows.rpt was read without an error"
  incr failures
}

if {$failures} {
  puts "check-electrical-reader: FAIL"
  exit 1
}
puts "check-electrical-reader: PASS"
