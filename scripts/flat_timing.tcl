# ============================================================================
# flat_timing.tcl : top and partitions timed flat
# ============================================================================

set step $::env(FLAT_STEP)
set out  $::env(FLAT_DIR)
file mkdir $out

foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# One level: placed netlist and estimated parasitics
# ----------------------------------------------------------------------------
# Each level is read from its own placed DEF, so that the wires are those of
# its own placement. Taps and end caps have no timing view and stay out of
# the netlist.
if {$step eq "level"} {
  set level $::env(LEVEL)
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $::env(DEF_FILE)
  source $::env(RC_SCRIPT)

  set physical {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] && $master ni $physical} {
      lappend physical $master
    }
  }
  write_verilog -remove_cells $physical $out/$level.v
  estimate_parasitics -placement -spef_file $out/$level.spef
  exit
}

# ----------------------------------------------------------------------------
# Flat design
# ----------------------------------------------------------------------------
# The partition's netlist stands in for its timing view, so paths run from
# register to register across the boundary, with the top's constraints and
# derates on the cells of both levels. The levels' netlists and parasitics
# are those of their placed DEFs, or the final ones where given.
set top        $::env(DESIGN)
set partition  $::env(PARTITION)
set copies     $::env(PARTITION_COPIES)

proc level_file {name fallback} {
  expr {[info exists ::env($name)] ? $::env($name) : $fallback}
}
read_verilog [level_file PARTITION_NETLIST $out/$partition.v]
read_verilog [level_file TOP_NETLIST $out/$top.v]
link_design $top

# Behind the tree the clocks are propagated, and the port budgets count from
# the mean arrival on the parasitics, so these come first
read_spef [level_file TOP_SPEF $out/$top.spef]
foreach copy $copies {
  read_spef -path $copy [level_file PARTITION_SPEF $out/$partition.spef]
}
if {[info exists ::env(ROUTED)]} {
  set ::clock_tree_built 1
}

# The timer passes no rising edge through a clock gate whose test enable is
# held at 1, which leaves most registers unclocked in shift mode. The test
# enables are held at 0 instead, ahead of the constraints that find the mean
# arrival. The gates' clock arcs are the same, and in functional mode the
# enables are 0 anyway.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICGx*"]
if {[llength $gates]} {
  set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
}
# The top's constraints count its port budgets from the register nearest
# the mean clock arrival. At the top's sign-off the partitions are blocks,
# whose registers are no sinks there, so the mean is the top's own. Flat,
# every register would count, and the ports would be judged 3.3 ps later at
# SS on the layout of run "signoff a0" than sign-off judges them. The flat
# session therefore takes the reference from the top's own registers.
proc flat_top_arrival {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set own {}
  dict for {pin corners} $pins {
    set label [sta::get_full_name $pin]
    set inside 0
    foreach copy $::copies {
      if {[string match $copy/* $label]} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      dict set own $pin $corners
    }
  }
  if {![dict size $own]} {
    error "flat_top_arrival: $name reaches no register of the top's own"
  }
  set sums {}
  dict for {pin corners} $own {
    dict for {corner time} $corners {
      dict lappend sums $corner $time
    }
  }
  set mean [dict map {corner values} $sums {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
  set ranked {}
  dict for {pin corners} $own {
    set off 0
    dict for {corner time} $corners {
      set off [expr {max($off, abs($time - [dict get $mean $corner]))}]
    }
    lappend ranked [list $off [sta::get_full_name $pin] $pin]
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  puts "port reference for $name: $label"
  return [list -clock $name -reference_pin $pin]
}
set constraints [open [level_file FLAT_SDC $::env(SDC_FILE)]]
set text [read $constraints]
close $constraints
set count [regsub -all {\[at_mean_arrival } $text {[flat_top_arrival } text]
if {$count == 0} {
  error "the top's constraints name no at_mean_arrival"
}
set flat_sdc $out/[level_file FLAT_REPORT flat].sdc
set channel [open $flat_sdc w]
puts -nonewline $channel $text
close $channel
read_sdc $flat_sdc

set report $out/[level_file FLAT_REPORT flat]
report_parasitic_annotation > ${report}_annotation.rpt

# ----------------------------------------------------------------------------
# Paths across the partition boundary
# ----------------------------------------------------------------------------
# Boundary pins by group of the interface, each with its worst setup and
# hold path, then the worst paths through any of them
set groups {
  lanes_out    ro_*
  lanes_in     ri_*
  requests     sp_req_*
  commands     lc_*
  remote       rc_*
  installs     fc_*
  core         c_*
}

# Worst hold slack of the paths through the pins, read from the end report,
# since the timer's path search for hold stops the session on this design
proc worst_hold_through {pins} {
  set ::hold_pins $pins
  with_output_to_variable text {
    report_checks -through $::hold_pins -path_delay min -group_path_count 1 -format end -digits 1
  }
  set worst ""
  foreach {match slack} [regexp -all -inline -line {\s(-?[\d.]+) \((?:MET|VIOLATED)\)$} $text] {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  expr {$worst eq "" ? "-" : $worst}
}

set summary [open ${report}_summary.txt w]
puts $summary [format "%-12s %-10s %10s %10s  %s" group pins setup_ps hold_ps "worst setup path"]
set all_pins {}
foreach {group pattern} $groups {
  set pins {}
  foreach copy $copies {
    set pins [concat $pins [get_pins -quiet $copy/$pattern]]
  }
  set all_pins [concat $all_pins $pins]
  set setup "-"
  set hold  "-"
  set route ""
  if {[llength $pins]} {
    set late  [find_timing_paths -through $pins -path_delay max -group_path_count 1]
    if {[llength $late]} {
      set path  [lindex $late 0]
      set setup [format %.1f [sta::time_sta_ui [$path slack]]]
      set route "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
    }
    set hold [worst_hold_through $pins]
  }
  puts $summary [format "%-12s %-10d %10s %10s  %s" $group [llength $pins] $setup $hold $route]
}

puts $summary ""
puts $summary [format "%-28s %.1f ps" "worst setup slack" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "%-28s %.1f ps" "total negative slack" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "%-28s %.1f ps" "worst hold slack" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $summary

report_checks -through $all_pins -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > ${report}_setup.rpt
report_checks -through $all_pins -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -digits 1 > ${report}_hold.rpt
report_checks -through $all_pins -path_delay max -group_path_count 200 -format end -digits 1 \
  > ${report}_ends.rpt

puts [exec cat ${report}_summary.txt]

# Setup and hold across both levels must be met on the routed levels
set timing_failed 0
if {[info exists ::env(ROUTED)]} {
  set channel [open ${report}_timing_check.txt w]
  foreach {check kind} {setup max hold min} {
    set slack [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
    set path  [lindex [find_timing_paths -path_delay $kind -sort_by_slack -group_path_count 1] 0]
    set end   [expr {$path eq "" ? "no path" : [get_full_name [get_property $path endpoint]]}]
    if {$slack < 0} {
      puts $channel [format "FAIL flat_timing %s %.1f ps at %s" $check $slack $end]
      set timing_failed 1
    } else {
      puts $channel [format "PASS flat_timing %s %.1f ps at %s" $check $slack $end]
    }
  }
  close $channel
  puts [exec cat ${report}_timing_check.txt]
}

# Clock arrival at the registers on both sides of every boundary, once the
# clocks are propagated
if {[info exists ::env(ROUTED)]} {
  source [file join [file dirname [info script]] port_clocks.tcl]
}
if {$timing_failed} {
  exit 1
}
