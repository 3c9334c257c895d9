# ============================================================================
# check_eco_cells.tcl : cells an ECO added or moved, against its budget
# ============================================================================
# Usage: tclsh scripts/check_eco_cells.tcl LIMIT REPORT
# REPORT is the ECO level's sign-off report.json with its frozen check. Exit
# 1 when cells_added and cells_moved together exceed LIMIT, and 2 when the
# report or either figure can't be read.

package require json

lassign $argv limit report
if {[llength $argv] != 2 || ![string is integer -strict $limit]} {
  puts "FAIL eco_cells needs a limit and a report: $argv"
  exit 2
}
if {![file readable $report]} {
  puts "FAIL eco_cells no report $report"
  exit 2
}
set channel [open $report]
set text [read $channel]
close $channel
if {[catch {json::json2dict $text} content]} {
  puts "FAIL eco_cells cannot parse $report: $content"
  exit 2
}

# ----------------------------------------------------------------------------
# Figures of the frozen check
# ----------------------------------------------------------------------------
set counts {}
foreach figure {cells_added cells_moved} {
  if {![dict exists $content checks frozen figures $figure value]} {
    puts "FAIL eco_cells no $figure figure in $report"
    exit 2
  }
  set value [dict get $content checks frozen figures $figure value]
  if {![string is integer -strict $value] || $value < 0} {
    puts "FAIL eco_cells $figure '$value' in $report is no count"
    exit 2
  }
  dict set counts $figure $value
  puts [format "%-14s %6d" $figure $value]
}

set sum [tcl::mathop::+ {*}[dict values $counts]]
puts [format "%-14s %6d" sum $sum]
if {$sum > $limit} {
  puts "FAIL eco_cells $sum cells added or moved, over the limit of $limit"
  exit 1
}
puts "PASS eco_cells $sum cells added or moved (at most $limit)"
