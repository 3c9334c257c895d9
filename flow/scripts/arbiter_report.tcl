# ============================================================================
# arbiter_report.tcl : free site area beside each bank arbiter
# ============================================================================

source flow/scripts/load.tcl
source flow/scripts/arbiter_room.tcl
load_design $::env(STAGE)

set report [open $build/reports/$::env(STAGE)_arbiter_room.txt w]
puts $report [format "%-6s %-40s %10s %10s" bank "box (um)" "area um2" "free um2"]
dict for {bank box} [arbiter_boxes 5.0] {
  lassign [free_site_area $box] area free
  puts $report [format "%-6s %-40s %10.1f %10.1f" $bank [lmap value $box {format %.2f $value}] $area $free]
}
close $report
puts [exec cat $build/reports/$::env(STAGE)_arbiter_room.txt]
