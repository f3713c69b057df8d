# ==============================================================================
# report_modes.tcl   Timing of one stage in one signoff mode
# ==============================================================================
# flow.mk runs this once for each mode file, passed as SDC_FILE, on the stage
# named by REPORT_STAGE. From the clock tree on, clocks are propagated.
source [file join [file dirname [info script]] stage.tcl]

set stage $::env(REPORT_STAGE)
set mode  [file rootname [file tail $::env(SDC_FILE)]]
if {$stage ni {3_3_detail_place 4_cts}} {
  error "report_modes.tcl: REPORT_STAGE must be 3_3_detail_place or 4_cts"
}
if {$stage eq "4_cts"} {
  set ::clock_tree_built 1
}
open_stage $stage
if {$stage eq "4_cts"} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
report_placed_timing "$stage.$mode"

# ------------------------------------------------------------------------------
# Endpoints near the limit
# ------------------------------------------------------------------------------
# Setup endpoints at the slow corner by slack band, with the worst endpoint
# of each unit, named by the first part of its instance path.
set bands {0.0 0.35 0.7}
array set count {}
array set unit_worst {}
array set unit_count {}
foreach band $bands { set count($band) 0 }
set paths [find_timing_paths -path_delay max -corner slow -sort_by_slack \
             -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.7]
foreach path $paths {
  set slack [get_property $path slack]
  foreach band $bands {
    if {$slack < $band} { incr count($band) }
  }
  set endpoint [get_full_name [get_property $path endpoint]]
  set unit [lindex [split $endpoint ./] 0]
  if {![info exists unit_worst($unit)] || $slack < [lindex $unit_worst($unit) 0]} {
    set unit_worst($unit) [list $slack [get_full_name [get_property $path startpoint]] $endpoint]
  }
  incr unit_count($unit)
}
puts "Endpoints of $mode at $stage, slow setup:"
foreach band $bands {
  puts [format "  slack below %5.2f ns: %6d" $band $count($band)]
}
puts "Worst endpoint of each unit below 0.7 ns:"
foreach unit [lsort [array names unit_worst]] {
  lassign $unit_worst($unit) slack from to
  puts [format "  %-16s %6d  %8.3f  %s -> %s" $unit $unit_count($unit) $slack $from $to]
}
