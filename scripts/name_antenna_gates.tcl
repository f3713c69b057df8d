# ==============================================================================
# name_antenna_gates.tcl   The instance that holds each listed gate
# ==============================================================================
# Reads ANTENNA_GATES (x y rule ratio status a line, um, from antenna_report.py) and
# the database ANTENNA_ODB, and prints for each gate the instance whose
# outline holds it, its master and the nets on its inputs. A gate that no
# instance holds, or a line that can't be read, is an error.
read_db $::env(ANTENNA_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel [open $::env(ANTENNA_GATES)]
set lines [split [string trim [read $channel]] "\n"]
close $channel
set insts [$block getInsts]
foreach line [lrange $lines 0 199] {
  if {[llength $line] != 5 || ![string is double [lindex $line 0]] || ![string is double [lindex $line 1]]} {
    error "unreadable gate line: $line"
  }
  lassign $line x y rule ratio status
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  set found {}
  foreach inst $insts {
    set box [$inst getBBox]
    if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "no instance holds the gate at $x $y"
  }
  foreach inst $found {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
      }
    }
    if {[[$inst getMaster] isBlock]} {
      set nets "(SRAM: the gate is inside the macro)"
    }
    puts "gate $x $y $rule $ratio $status: [$inst getName] [[$inst getMaster] getName] [join $nets { }]"
  }
}
if {[llength $lines] > 200} {
  puts "gate list cut at 200 of [llength $lines]"
}
