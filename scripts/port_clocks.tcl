# ============================================================================
# port_clocks.tcl : clock arrival at the port registers of both levels
# ============================================================================

# Sourced by flat_timing.tcl on the routed flat design, with copies, groups
# and report set. Arrivals are the capture clock's network delay at each
# register's data pin, early and derated, as a setup check reads them.

set path_limit 40000

# Data pins of the registers at either end of the given paths
proc path_registers {paths} {
  set starts {}
  set ends   {}
  foreach path $paths {
    set end [get_full_name [$path pin]]
    if {[regexp {/(D|SI)$} $end]} {
      dict set ends $end 1
    }
    set start [get_full_name [get_property $path startpoint]]
    if {[regexp {^(.*)/CLK$} $start -> register]} {
      dict set starts $register/D 1
    }
  }
  list [dict keys $starts] [dict keys $ends]
}

# Clock network delay at each data pin, grouped by level (top or a copy)
proc register_arrivals {pins} {
  global path_limit
  set arrivals {}
  if {[llength $pins] == 0} {
    return $arrivals
  }
  set paths [find_timing_paths -to [get_pins -quiet $pins] -path_delay max \
    -group_path_count $path_limit -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    set name [get_full_name [$path pin]]
    set level top
    regexp {^(u_part\d)/} $name -> level
    dict lappend arrivals $level [sta::time_sta_ui [$path target_clk_delay]]
  }
  return $arrivals
}

proc arrival_rows {channel group side arrivals} {
  foreach level [lsort [dict keys $arrivals]] {
    set values [dict get $arrivals $level]
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    puts $channel [format "%-12s %-8s %-8s %6d %8.1f %8.1f %8.1f %8.1f" $group $side $level [llength $values] \
      [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values] \
      [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  }
}

# ----------------------------------------------------------------------------
# Port registers by interface group
# ----------------------------------------------------------------------------
set clock_names [lmap port [get_ports {clk hclk}] {get_full_name $port}]
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_names} {
    lappend data_inputs $port
  }
}
set sides [list \
  top_inputs  [find_timing_paths -from $data_inputs -path_delay max -group_path_count $path_limit -endpoint_path_count 1] \
  top_outputs [find_timing_paths -to [all_outputs] -path_delay max -group_path_count $path_limit -endpoint_path_count 1]]
foreach {group pattern} $groups {
  set pins {}
  foreach copy $copies {
    set pins [concat $pins [get_pins -quiet $copy/$pattern]]
  }
  if {[llength $pins]} {
    lappend sides $group [find_timing_paths -through $pins -path_delay max -group_path_count $path_limit \
      -endpoint_path_count 1]
  }
}

set channel [open ${report}_port_clocks.txt w]
puts $channel [format "mean arrival of clk at the top's registers: %.1f ps" [mean_clock_arrival clk]]
puts $channel ""
puts $channel [format "%-12s %-8s %-8s %6s %8s %8s %8s %8s" group side level count min_ps mean_ps max_ps spread_ps]
foreach {group paths} $sides {
  lassign [path_registers $paths] starts ends
  arrival_rows $channel $group launch [register_arrivals $starts]
  arrival_rows $channel $group capture [register_arrivals $ends]
}
close $channel
puts [exec cat ${report}_port_clocks.txt]
