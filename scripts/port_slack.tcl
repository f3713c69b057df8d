# ==============================================================================
# port_slack.tcl   Worst port slack by group, corner and direction
# ==============================================================================
source [file join [file dirname [info script]] .. flow electrical.tcl]
set_thread_count $::env(NUM_CORES)
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $::env(PORT_SLACK_DB)

# Parasitics at the RC corners
read_spef_at_corners $::env(PORT_SLACK_SPEF) [file join $::env(PORT_SLACK_DIR) port_slack]

# The port budgets are set against the mean clock arrival, so the SDC is read
# once the parasitics are in.
set ::clock_tree_built 1
read_sdc $::env(PORT_SLACK_SDC)
set_propagated_clock [all_clocks]

# Worst slack of each group
set groups {
  pix_in   {-from {pix_tvalid pix_tdata[*] pix_tlast pix_tuser[*]}}
  pix_out  {-to   {pix_tready}}
  res_in   {-from {res_tready}}
  res_out  {-to   {res_tvalid res_tdata[*] res_tlast}}
}
puts [format "%-8s %-5s %-5s %10s  %s" group corner check slack endpoint]
set failed 0
foreach {group spec} $groups {
  lassign $spec direction names
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths $direction [get_ports $names] -path_delay $delay \
                   -scenes $corner -group_path_count 1 -sort_by_slack]
      if {![llength $paths]} {
        puts "no timed path for $group at $corner ($check)"
        incr failed
        continue
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      set endpoint [get_full_name [get_property $path endpoint]]
      set startpoint [get_full_name [get_property $path startpoint]]
      puts [format "%-8s %-5s %-5s %10.3f  %s -> %s" $group $corner $check $slack $startpoint $endpoint]
      if {$slack < 0} { incr failed }
    }
  }
}
# Every result-stream port at slow, setup
puts [format "%-14s %10s  %s" port slack path]
set ports {}
foreach port [get_ports {res_tready res_tvalid res_tdata[*] res_tlast}] {
  lappend ports [get_full_name $port]
}
foreach port [lsort -dictionary $ports] {
  set object [get_ports $port]
  if {[get_property $object direction] eq "input"} {
    set paths [find_timing_paths -from $object -path_delay max -scenes slow -sort_by_slack]
  } else {
    set paths [find_timing_paths -to $object -path_delay max -scenes slow -sort_by_slack]
  }
  if {![llength $paths]} {
    puts "no timed path for $port"
    incr failed
    continue
  }
  set path [lindex $paths 0]
  puts [format "%-14s %10.3f  %s -> %s" $port [get_property $path slack] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts "port_slack: $failed groups short or untimed"
