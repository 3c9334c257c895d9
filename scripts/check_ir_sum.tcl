# ============================================================================
# check_ir_sum.tcl : static IR drops of the levels added up
# ============================================================================
# Usage: tclsh scripts/check_ir_sum.tcl LIMIT_PERCENT REPORT...
# Each REPORT is a level's sign-off report.json with its ir check. Exit 1
# when the sum is over the limit, and 2 when a report or its figure can't
# be read.

package require json

set limit   [lindex $argv 0]
set reports [lrange $argv 1 end]

if {![string is double -strict $limit] || [llength $reports] < 2} {
  puts "FAIL ir_sum needs a limit and two reports or more: $argv"
  exit 2
}

# ----------------------------------------------------------------------------
# Drop of each level
# ----------------------------------------------------------------------------
# The figure is the worst rail of the level, so the sum is that of the worst
# rails even where they differ between the levels.
set levels {}
set drops  {}
puts [format "%-16s %9s %9s  %s" level drop_pct drop_mv report]
foreach report $reports {
  if {![file readable $report]} {
    puts "FAIL ir_sum no report $report"
    exit 2
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  if {[catch {json::json2dict $text} content]} {
    puts "FAIL ir_sum cannot parse $report: $content"
    exit 2
  }

  if {![dict exists $content name] || ![dict exists $content checks ir figures ir_drop_pct value]} {
    puts "FAIL ir_sum no IR drop figure in $report"
    exit 2
  }
  set level [dict get $content name]
  set drop  [dict get $content checks ir figures ir_drop_pct value]
  set volts "-"
  if {[dict exists $content checks ir figures ir_drop_mv value]} {
    set volts [format %.2f [dict get $content checks ir figures ir_drop_mv value]]
  }
  if {![string is double -strict $drop] || $drop < 0} {
    puts "FAIL ir_sum IR drop '$drop' of $level in $report is no number"
    exit 2
  }
  if {[dict exists $levels $level]} {
    puts "FAIL ir_sum $level is given twice: [dict get $levels $level] and $report"
    exit 2
  }
  dict set levels $level $report
  dict set drops $level $drop
  puts [format "%-16s %9.3f %9s  %s" $level $drop $volts $report]
}

# ----------------------------------------------------------------------------
# Sum against the limit
# ----------------------------------------------------------------------------
set sum [tcl::mathop::+ {*}[dict values $drops]]
puts [format "%-16s %9.3f" sum $sum]
if {$sum > $limit} {
  puts [format "FAIL ir_sum %.3f %% over the limit of %s %%" $sum $limit]
  exit 1
}
puts [format "PASS ir_sum %.3f %% (at most %s %%)" $sum $limit]
