# ============================================================================
# report.tcl : timing, area and cell counts of a stage at one corner
# ============================================================================

source flow/scripts/load.tcl
set stage $::env(STAGE)
load_design $stage
set_wire_rc -clock -layer $::env(CLOCK_LAYER)

# Propagated clocks behind the tree, and the port budgets from its mean
# arrival. Estimates behind placement go by the stages' own settings.
if {$stage ne "placed"} {
  set ::clock_tree_built 1
  if {$::env(PNR_STAGE_SETTINGS) ne ""} {
    source $::env(PNR_STAGE_SETTINGS)
  }
}

# Parasitics: a SPEF where one is given, else those of the stage. Extraction
# reaches the timer only through its SPEF.
if {[info exists ::env(PARASITICS)]} {
  read_spef $::env(PARASITICS)
} elseif {$stage in {placed cts}} {
  estimate_parasitics -placement
} elseif {$stage eq "groute"} {
  estimate_parasitics -global_routing
} else {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $build/$stage.spef
  read_spef $build/$stage.spef
}

# The constraints come after the parasitics, so that the register nearest the
# mean arrival is found on them, as sign-off reads it
read_sdc [expr {[info exists ::env(REPORT_SDC)] ? $::env(REPORT_SDC) : $::env(SDC_FILE)}]

set report $build/reports/[expr {[info exists ::env(REPORT)] ? $::env(REPORT) : $stage}]

proc value_of {table key fallback} {
  expr {[dict exists $table $key] ? [dict get $table $key] : $fallback}
}
set block  [ord::get_db_block]
set dbu    [$block getDefUnits]

# ----------------------------------------------------------------------------
# Timing with derates and uncertainty
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 20 -format full -fields {slew cap fanout} \
  -digits 1 > ${report}_timing.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > ${report}_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end -digits 1 > ${report}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${report}_electrical.rpt

# ----------------------------------------------------------------------------
# Area and cells
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set counts  {}
set areas   {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* $name]} {
    set kind tap
  } elseif {[regexp {^(FILLER|DECAP)} $name]} {
    set kind fill
  } else {
    set kind cell
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
      dict incr counts $flavour
    }
    if {[regexp {^(SDF|DFF)} $name]} {
      dict incr counts flop
    }
  }
  dict incr counts $kind
  dict set areas $kind [expr {[value_of $areas $kind 0.0] + $area}]
}
set cell_area  [value_of $areas cell 0.0]
set tap_area   [value_of $areas tap 0.0]
set macro_area [value_of $areas macro 0.0]
set macro_room 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set macro_room [expr {$macro_room + ([$box dx] / double($dbu) + 4) * ([$box dy] / double($dbu) + 4)}]
  }
}
set cells [value_of $counts cell 0]

# Clock pins of registers, clock gates, SRAMs and blocks, behind the tree
set clock_slew 0.0
set clock_slew_pin "no tree"
if {$stage ne "placed"} {
  foreach pin [get_pins -quiet -hierarchical -filter "direction == input" {*/CLK */clk}] {
    set slew [get_property $pin slew_max]
    if {$slew > $clock_slew} {
      set clock_slew     $slew
      set clock_slew_pin [get_full_name $pin]
    }
  }
}

set summary [open ${report}_summary.txt w]
puts $summary [format "%-28s %s" stage $stage]
puts $summary [format "%-28s %.3f x %.3f um" core [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $summary [format "%-28s %d" cells $cells]
puts $summary [format "%-28s %d" flops [value_of $counts flop 0]]
puts $summary [format "%-28s %d" taps [value_of $counts tap 0]]
puts $summary [format "%-28s %d" macros [value_of $counts macro 0]]
foreach flavour {R L SL} {
  set count [value_of $counts $flavour 0]
  puts $summary [format "%-28s %d (%.1f%%)" "cells ${flavour}VT" $count [expr {100.0 * $count / max(1, $cells)}]]
}
puts $summary [format "%-28s %.0f um2" "cell area" $cell_area]
puts $summary [format "%-28s %.0f um2" "macro area" $macro_area]
puts $summary [format "%-28s %.1f%%" utilization [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts $summary [format "%-28s %.1f%%" "density outside macros" \
  [expr {100 * ($cell_area + $tap_area) / ($core_area - $macro_room)}]]
puts $summary [format "%-28s %.1f ps" "worst setup slack" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "%-28s %.1f ps" "total negative slack" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "%-28s %.1f ps" "worst hold slack" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "%-28s %.1f ps at %s" "worst clock pin slew" $clock_slew $clock_slew_pin]
close $summary

puts [exec cat ${report}_summary.txt]
