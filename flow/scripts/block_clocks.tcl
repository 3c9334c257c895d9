# ============================================================================
# block_clocks.tcl : hardened blocks' clock pins brought to the mean
# ============================================================================

# The port budgets of both levels count from the mean clock arrival at each
# level's registers. A hardened block's registers see its clock pin's
# arrival plus the block's own mean latency, which its views stage writes.
# The tree builder balances the pin against the block's insertion delay on
# estimated wires, and the top's deeper tree grows more than the pin's path
# once routed, so the block's registers come early. Buffers in front of the
# pin delay it until the block's registers meet the top's mean.

# Early and late arrival of a pin's rising clock at a corner, averaged as
# the mean arrival is
proc clock_pin_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising $clock arrival at [get_full_name $pin] at corner $corner"
  }
  expr {($early + $late) / 2.0}
}

# Reads {master file} pairs into a dict of the blocks' mean latencies in ps
proc read_block_latencies {pairs} {
  set latencies {}
  foreach {master file} $pairs {
    set channel [open $file]
    set value [string trim [read $channel]]
    close $channel
    if {![string is double -strict $value]} {
      error "$file holds no latency: '$value'"
    }
    dict set latencies $master $value
  }
  return $latencies
}

# Inserts buffers of the given cell in front of each block instance's clock
# pin while its registers lie more than half a buffer's delay before the
# mean, and returns the nets whose pins changed. The first buffer goes in
# only if the registers lie more than the first step before the mean.
proc balance_block_clocks {latencies clock_pin clock corner buffer_cell {first_step 12.0} {most 12}} {
  set block  [ord::get_db_block]
  set dbu    [$block getDefUnits]
  set target [mean_clock_arrival $clock $corner]
  set touched {}
  puts [format "mean arrival of %s at %s: %.1f ps" $clock $corner $target]

  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $latencies $master]} {
      continue
    }
    set name  [$inst getName]
    set pin   [get_pins $name/$clock_pin]
    set iterm [$inst findITerm $clock_pin]

    # Buffers stand 1.5 um off the pin, away from the block
    lassign [$iterm getAvgXY] found pin_x pin_y
    set box [$inst getBBox]
    set outward [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
    set location [list [expr {$pin_x / double($dbu) + 1.5 * $outward}] [expr {$pin_y / double($dbu)}]]

    # The first buffer's delay sets the step for the rest
    set inner [dict get $latencies $master]
    set gap   [expr {$target - [clock_pin_arrival $pin $clock $corner] - $inner}]
    set step  [expr {2 * $first_step}]
    set added 0
    while {$added < $most && $gap > $step / 2} {
      lappend touched [[$iterm getNet] getName]
      insert_buffer -buffer_cell $buffer_cell -load_pins $pin -location $location \
        -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
      incr added
      set before $gap
      set gap    [expr {$target - [clock_pin_arrival $pin $clock $corner] - $inner}]
      if {$added == 1} {
        set step [expr {$before - $gap}]
      }
    }
    puts [format "%s: %d buffers, registers %.1f ps before the mean" $name $added $gap]
  }
  return [lsort -unique $touched]
}
