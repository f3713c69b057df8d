# ==============================================================================
# report.tcl   ECO revision timed by mode at the RC corners
# ==============================================================================
source [file join [file dirname [info script]] .. flow stage.tcl]
source [file join [file dirname [info script]] .. flow electrical.tcl]

set ::clock_tree_built 1
set mode $::env(ECO_MODE)
read_corners
read_db [file join $::build_dir 6_final.odb]
foreach corner {slow fast} {
  read_spef -corner $corner [file join $::build_dir 6_final.$corner.spef]
}
read_flow_constraints
set_propagated_clock [all_clocks]

set faults {}
set report [open [report_file eco_timing_$mode.rpt] w]
puts $report "Mode $mode, [file tail $::env(SDC_FILE)], extracted wires at the RC corners ($::env(EXTRACTION_CAP_SCALE))"
puts $report ""

# ------------------------------------------------------------------------------
# Setup and hold
# ------------------------------------------------------------------------------
puts $report [format "%-6s %-6s %10s %10s" corner check "worst, ns" "TNS, ns"]
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack -group_path_count 100000]
    if {![llength $paths]} {
      error "no timed $check path at $corner"
    }
    set worst [get_property [lindex $paths 0] slack]
    set total 0.0
    foreach path $paths {
      set slack [get_property $path slack]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
      }
    }
    puts $report [format "%-6s %-6s %10.3f %10.3f" $corner $check $worst $total]
    if {$worst < 0} {
      lappend faults "$check at $corner: $worst ns"
    }
  }
}
puts $report ""

# ------------------------------------------------------------------------------
# Slew and capacitance
# ------------------------------------------------------------------------------
set margin $::env(ECO_LIMIT_MARGIN)
puts $report [format "%-6s %-16s %6s %12s" corner check over "within $margin%"]
foreach corner {slow fast} {
  foreach check {max_slew max_capacitance} {
    set file [report_file eco_${mode}_${check}_$corner.rpt]
    report_check_types -$check -max_count $::electrical_rows -scenes $corner -digits 4 > $file
    set over   [violations $file]
    set near   [llength [rows_over $file $margin]]
    if {$near >= $::electrical_rows} {
      error "$file: $near pins fill the report of $::electrical_rows rows"
    }
    puts $report [format "%-6s %-16s %6d %12d" $corner $check $over $near]
    if {$near} {
      lappend faults "$check at $corner: $near pins within $margin% of the limit or over"
    }
  }
}
puts $report ""

# ------------------------------------------------------------------------------
# Port groups
# ------------------------------------------------------------------------------
set port_groups [list \
  pixel  "pin to flop" [list -from [get_ports {pix_tvalid pix_tlast pix_tuser[*] pix_tdata[*]}]] \
  pixel  "flop to pin" [list -to   [get_ports pix_tready]] \
  result "pin to flop" [list -from [get_ports res_tready]] \
  result "flop to pin" [list -to   [get_ports {res_tvalid res_tlast res_tdata[*]}]]]

puts $report [format "%-7s %-12s %-6s %-6s %8s  %s" group path corner check slack endpoint]
foreach {group path selection} $port_groups {
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths {*}$selection -path_delay $delay -corner $corner -sort_by_slack]
      if {![llength $paths]} {
        error "$group $path has no timed $check path at $corner"
      }
      set worst [lindex $paths 0]
      set slack [get_property $worst slack]
      puts $report [format "%-7s %-12s %-6s %-6s %8.3f  %s" $group $path $corner $check $slack \
                      [get_full_name [get_property $worst endpoint]]]
      if {$slack < 0} {
        lappend faults "$group $path $check at $corner: $slack ns"
      }
    }
  }
}
file delete [report_file eco_timing_${mode}_ports.rpt]
foreach {group path selection} $port_groups {
  report_checks {*}$selection -path_delay max -corner slow -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> [report_file eco_timing_${mode}_ports.rpt]
}
puts $report ""

if {[llength $faults]} {
  puts $report "FAIL  [join $faults "\nFAIL  "]"
} else {
  puts $report "PASS  mode $mode"
}
close $report

set channel [open [report_file eco_timing_$mode.rpt]]
puts [read $channel]
close $channel
if {[llength $faults]} {
  error "[llength $faults] misses in mode $mode"
}
