# ============================================================================
# port_clocks.tcl : clock arrival at the port registers of both levels
# ============================================================================

# Sourced by flat_timing.tcl on the routed flat design, with copies, groups
# and report set. A register's arrival is midway between the early and the
# late arrival of its clock's rising edge at its clock pin, as the port
# budgets count it. Every register on a path across a partition edge or to
# or from a top port must lie within the larger of 5% of its clock's period
# and 30 ps of the mean arrival at the top's own registers, because both
# levels' port budgets count from that mean.

set failures {}

# {clock arrival} at a pin, or nothing where no propagated clock rises there
proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock]} {
        dict lappend times $clock [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  if {[dict size $times] != 1} {
    return {}
  }
  set clock [lindex [dict keys $times] 0]
  set values [dict get $times $clock]
  list $clock [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
}

proc level_of {name} {
  global copies
  foreach copy $copies {
    if {[string match $copy/* $name]} {
      return $copy
    }
  }
  return top
}

# ----------------------------------------------------------------------------
# Arrival at every register
# ----------------------------------------------------------------------------
# The paths at the clock pins exist only once the timer has searched
sta::worst_slack_cmd max
sta::worst_slack_cmd min

set registers {}
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name [$pin instance]]
  set arrival [clock_arrival $pin]
  if {[llength $arrival]} {
    dict set registers $name $arrival
  } else {
    dict set unclocked $name 1
  }
}

# Mean arrival of each clock at each level
set sums {}
dict for {name arrival} $registers {
  lassign $arrival clock time
  dict lappend sums [level_of $name],$clock $time
}
set means {}
dict for {key values} $sums {
  dict set means $key [list [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

# Limit of each clock
set limits {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  dict set limits $name [expr {max(0.05 * $period, [sta::time_sta_ui 30e-12])}]
}

# ----------------------------------------------------------------------------
# Port registers by interface group
# ----------------------------------------------------------------------------
# Registers at either end of every path through a group's partition pins,
# and behind the top's data inputs and ahead of its outputs. Clock gate
# enables, SRAM pins and ports end such paths too, and are no registers.
set clock_ports [get_ports {clk hclk}]
set clock_names [lmap port $clock_ports {get_full_name $port}]
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_names} {
    lappend data_inputs $port
  }
}
set sides [list \
  top_inputs  capture [get_fanout -from $data_inputs -endpoints_only -flat] \
  top_outputs launch  [get_fanin -to [all_outputs] -startpoints_only -flat]]
foreach {group pattern} $groups {
  set pins {}
  foreach copy $copies {
    set pins [concat $pins [get_pins -quiet $copy/$pattern]]
  }
  if {![llength $pins]} {
    lappend failures "group $group matches no partition pin ($pattern)"
    continue
  }
  lappend sides $group launch  [get_fanin -to $pins -startpoints_only -flat]
  lappend sides $group capture [get_fanout -from $pins -endpoints_only -flat]
}

set rows {}
set others 0
set unclocked_ends 0
set checked {}
foreach {group side ends} $sides {
  set found {}
  foreach pin $ends {
    set name [get_full_name [$pin instance]]
    if {![dict exists $registers $name]} {
      if {[dict exists $unclocked $name]} {
        incr unclocked_ends
      } else {
        incr others
      }
      continue
    }
    lassign [dict get $registers $name] clock time
    dict lappend found [level_of $name],$clock $time
    dict set checked $name 1
  }
  dict for {key values} $found {
    lassign [split $key ,] level clock
    lappend rows [list $group $side $level $clock [llength $values] \
      [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [tcl::mathfunc::max {*}$values]]
  }
}

# ----------------------------------------------------------------------------
# Each port register against the mean of the top's registers
# ----------------------------------------------------------------------------
if {![dict size $checked]} {
  lappend failures "no port register with a propagated clock"
}
if {$unclocked_ends} {
  lappend failures "$unclocked_ends port register ends have no propagated clock"
}
set outside 0
set worst {}
foreach name [dict keys $checked] {
  lassign [dict get $registers $name] clock time
  if {![dict exists $means top,$clock]} {
    dict set worst $clock {}
    continue
  }
  set offset [expr {$time - [lindex [dict get $means top,$clock] 1]}]
  if {abs($offset) > [dict get $limits $clock]} {
    incr outside
  }
  if {![dict exists $worst $clock] || abs($offset) > abs([lindex [dict get $worst $clock] 0])} {
    dict set worst $clock [list $offset $name]
  }
}
if {$outside} {
  lappend failures "$outside of [dict size $checked] port registers beyond the limit of their clock"
}
dict for {clock entry} $worst {
  if {![llength $entry]} {
    lappend failures "no register of the top on $clock to take the mean from"
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set channel [open ${report}_port_clocks.txt w]
puts $channel [format "%-8s %-6s %8s %9s %12s %11s" level clock count mean_ps insertion_ps offset_ps]
foreach key [lsort [dict keys $means]] {
  lassign [split $key ,] level clock
  lassign [dict get $means $key] count mean
  if {$mean eq ""} {
    continue
  }
  set insertion "-"
  if {$level ne "top"} {
    set roots {}
    foreach pin [get_fanout -from [get_pins -quiet $level/$clock] -flat -pin_levels 1] {
      if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
        lappend roots $pin
      }
    }
    set arrival [expr {[llength $roots] == 1 ? [clock_arrival [lindex $roots 0]] : {}}]
    if {[llength $arrival]} {
      set insertion [format %.1f [expr {$mean - [lindex $arrival 1]}]]
    }
  }
  set offset "-"
  if {[dict exists $means top,$clock]} {
    set offset [format %.1f [expr {$mean - [lindex [dict get $means top,$clock] 1]}]]
  }
  puts $channel [format "%-8s %-6s %8d %9.1f %12s %11s" $level $clock $count $mean $insertion $offset]
}

puts $channel ""
puts $channel [format "%-12s %-8s %-8s %-6s %6s %8s %8s %8s %10s" \
  group side level clock count min_ps mean_ps max_ps offset_ps]
foreach row $rows {
  lassign $row group side level clock count low mean high
  set offset "-"
  if {[dict exists $means top,$clock]} {
    set top [lindex [dict get $means top,$clock] 1]
    set offset [format %.1f [expr {abs($low - $top) > abs($high - $top) ? $low - $top : $high - $top}]]
  }
  puts $channel [format "%-12s %-8s %-8s %-6s %6d %8.1f %8.1f %8.1f %10s" \
    $group $side $level $clock $count $low $mean $high $offset]
}

puts $channel ""
puts $channel "path ends at clock gates, SRAMs and ports, left out: $others"
dict for {clock entry} $worst {
  if {![llength $entry]} {
    continue
  }
  lassign $entry offset name
  puts $channel [format "worst on %-6s %8.1f ps from the top's mean, limit %.1f ps, at %s" \
    $clock $offset [dict get $limits $clock] $name]
}
foreach failure $failures {
  puts $channel "FAIL port_clocks $failure"
}
if {![llength $failures]} {
  puts $channel "PASS port_clocks [dict size $checked] port registers"
}
close $channel
puts [exec cat ${report}_port_clocks.txt]

if {[llength $failures]} {
  exit 1
}
