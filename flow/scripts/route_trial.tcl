# ============================================================================
# route_trial.tcl : global route of the placed design, congestion by region
# ============================================================================

source flow/scripts/load.tcl
load_design placed
set_routing_layers -signal $::env(LAYERS)

# A report of an earlier run must not count again
set report $build/reports/route_trial
file delete -force ${report}_overflow.rpt ${report}_crowded.rpt
global_route -allow_congestion -congestion_report_file ${report}_overflow.rpt -verbose
# The router's own report of crowded places, where it gives one
if {[info exists ::env(PNR_ROUTE_TRIAL)] && $::env(PNR_ROUTE_TRIAL) ne ""} {
  source $::env(PNR_ROUTE_TRIAL)
}

# Crowded places inside each soft blockage and 2 um around it, which at the
# partition are the SRAM pin channels with their halos and mouths
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set regions {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend regions [list [expr {[$box xMin] / double($dbu) - 2}] [expr {[$box yMin] / double($dbu) - 2}] \
      [expr {[$box xMax] / double($dbu) + 2}] [expr {[$box yMax] / double($dbu) + 2}]]
  }
}

# Places in each report, over the whole design and in each region
set summary [open ${report}_summary.txt w]
foreach kind {overflow crowded} {
  set text ""
  if {[file exists ${report}_${kind}.rpt]} {
    set channel [open ${report}_${kind}.rpt]
    set text [read $channel]
    close $channel
  }
  set hits  [lrepeat [llength $regions] 0]
  set total 0
  foreach {match x1 y1 x2 y2} [regexp -all -inline {bbox = \( *([-\d.]+), *([-\d.]+) *\) - \( *([-\d.]+), *([-\d.]+) *\)} $text] {
    incr total
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    set index 0
    foreach region $regions {
      lassign $region left bottom right top
      if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
        lset hits $index [expr {[lindex $hits $index] + 1}]
      }
      incr index
    }
  }
  puts $summary "$kind places: $total"
  foreach region $regions count $hits {
    puts $summary [format "  channel %-36s %d" [lmap value $region {format %.1f $value}] $count]
  }
}
close $summary
puts [exec cat ${report}_summary.txt]

save_stage route_trial
