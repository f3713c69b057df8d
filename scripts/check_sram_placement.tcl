# ==============================================================================
# check_sram_placement.tcl   SRAM placement of a revision against the base
# ==============================================================================
# Run as: SRAM_BASE_DB=base.odb SRAM_REVISION_DB=eco.odb
#         openroad -exit -no_init scripts/check_sram_placement.tcl

set ::failures 0

proc result {ok text} {
  puts [format "%-5s %s" [expr {$ok ? "PASS" : "FAIL"}] $text]
  if {!$ok} { incr ::failures }
}

proc finish {} {
  if {$::failures} {
    puts "check_sram_placement: FAIL ($::failures)"
    exit 1
  }
  puts "check_sram_placement: PASS"
  exit 0
}

foreach name {SRAM_BASE_DB SRAM_REVISION_DB} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    result 0 "$name must name an existing database"
    finish
  }
}

# ------------------------------------------------------------------------------
# Macros of each database
# ------------------------------------------------------------------------------
# Each database is read into a session database of its own, so both stay open.
proc macros {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set units [$block getDbUnitsPerMicron]
  set places [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    dict set places [$inst getName] [format "%s at %.3f %.3f %s %s" [[$inst getMaster] getName] \
      [expr {double($x) / $units}] [expr {double($y) / $units}] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}

set base     [macros $::env(SRAM_BASE_DB)]
set revision [macros $::env(SRAM_REVISION_DB)]

result [expr {[dict size $base] == 8}] "[dict size $base] macros in the base database, 8 SRAMs planned"

foreach name [lsort -dictionary [dict keys $base]] {
  set was [dict get $base $name]
  if {![dict exists $revision $name]} {
    result 0 "$name is missing"
    continue
  }
  set is [dict get $revision $name]
  result [expr {$was eq $is}] "$name $is, base $was"
}
foreach name [dict keys $revision] {
  if {![dict exists $base $name]} { result 0 "$name is not in the base database" }
}

finish
