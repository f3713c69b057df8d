# ==============================================================================
# route_repeat.tcl   One repair round's route, for the repeatability test
# ==============================================================================
# Reads a routed database (ROUTE_DB), optionally with Liberty (ROUTE_LIBS),
# constraints and extracted wires (ROUTE_SDC, ROUTE_SPEF) and a first route
# in the session (ROUTE_FIRST) as stage 5_2 has them, gives every net that matches ROUTE_NETS
# (a glob) a strong buffer beside its driver as the flow's strong round does,
# legalizes the new cells, routes the changed nets again globally and in
# detail, and writes the result as DEF (ROUTE_DEF). Two runs that should
# agree are compared by their NETS sections (scripts/compare_routes.py).
set_thread_count $::env(ROUTE_THREADS)
if {[info exists ::env(ROUTE_LIBS)]} {
  foreach lib $::env(ROUTE_LIBS) { read_liberty $lib }
}
read_db $::env(ROUTE_DB)
if {[info exists ::env(ROUTE_SPEF)]} {
  read_sdc $::env(ROUTE_SDC)
  read_spef $::env(ROUTE_SPEF)
  report_worst_slack -max
}
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach {layer adjustment} {Metal2 0.5 Metal3 0.3 Metal4 0.15 Metal5 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {![grt::have_routes]} {
  error "$::env(ROUTE_DB) holds no global route"
}

# A first route in the session, as stage 5_2 makes before its rounds
if {[info exists ::env(ROUTE_FIRST)]} {
  detailed_route -droute_end_iter 64 -verbose 1
}

# Strong buffers
global_route -start_incremental
set nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [string match $::env(ROUTE_NETS) [$net getName]]} {
    lappend nets $net
  }
}
if {![llength $nets]} {
  error "no net matches $::env(ROUTE_NETS)"
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set master [[ord::get_db] findMaster sg13g2_buf_8]
set index 0
foreach net $nets {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "NULL"} continue
  incr index
  set buffer [odb::dbInst_create $block $master repeat_$index]
  set output [odb::dbNet_create $block repeat_${index}_net]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $net }
    if {[$iterm isOutputSignal]} { $iterm connect $output }
  }
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Strong buffers: $index"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
global_route -end_incremental

# The guides alone (ROUTE_GUIDES), or the detailed route
if {[info exists ::env(ROUTE_GUIDES)]} {
  write_guides $::env(ROUTE_GUIDES)
  exit
}
detailed_route -droute_end_iter 64 -verbose 1
write_def $::env(ROUTE_DEF)
