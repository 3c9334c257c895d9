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

# The delay buffer that drives a block's clock pin, or an empty string where
# the pin hangs on the tree itself
proc delay_buffer {iterm} {
  set net [$iterm getNet]
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match *_clock_delay* [[$driver getInst] getName]]} {
      return [$driver getInst]
    }
  }
  return ""
}

# Takes a delay buffer out, its input net driving the pin again
proc remove_delay_buffer {buffer iterm} {
  set input  [[$buffer findITerm A] getNet]
  set output [$iterm getNet]
  $iterm disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  $iterm connect $input
}

# Tries each master of cells on the buffer and keeps the one that brings the
# registers nearest the mean; returns the gap that is left
proc size_delay_buffer {buffer cells gap_of} {
  set best_cell [[$buffer getMaster] getName]
  set best_gap  [{*}$gap_of]
  foreach cell $cells {
    $buffer swapMaster [[ord::get_db] findMaster $cell]
    set gap [{*}$gap_of]
    if {abs($gap) < abs($best_gap)} {
      set best_cell $cell
      set best_gap  $gap
    }
  }
  $buffer swapMaster [[ord::get_db] findMaster $best_cell]
  return $best_gap
}

# Gap in ps between the top's mean arrival and a block's registers, which
# are early where it is positive
proc block_gap {target pin clock corner inner} {
  expr {$target - [clock_pin_arrival $pin $clock $corner] - $inner}
}

# Brings each block instance's registers to the top's mean arrival with
# buffers in front of its clock pin, and returns the nets whose pins
# changed. The buffers' masters come from cells, about 15 to 35 ps at SS
# with a block's pin as load: one master alone (23 ps for BUFx4f) left two
# partitions 14 ps late in run "top margin". A buffer already in front of
# the pin is sized again or taken out, since its wires were estimates
# before routing, and more go in while one brings the registers nearer.
proc balance_block_clocks {latencies clock_pin clock corner cells {most 12}} {
  set block  [ord::get_db_block]
  set dbu    [$block getDefUnits]
  set target [mean_clock_arrival $clock $corner]
  set touched {}
  puts [format "mean arrival of %s at %s: %.1f ps" $clock $corner $target]

  # The blocks are listed first, since a delay buffer taken out below would
  # still stand in a list of every instance
  set blocks {}
  foreach inst [$block getInsts] {
    if {[dict exists $latencies [[$inst getMaster] getName]]} {
      lappend blocks $inst
    }
  }

  foreach inst $blocks {
    set master [[$inst getMaster] getName]
    set name   [$inst getName]
    set pin    [get_pins $name/$clock_pin]
    set iterm  [$inst findITerm $clock_pin]
    set gap_of [list block_gap $target $pin $clock $corner [dict get $latencies $master]]

    # Buffers stand 1.5 um off the pin, away from the block
    lassign [$iterm getAvgXY] found pin_x pin_y
    set box [$inst getBBox]
    set outward [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
    set location [list [expr {$pin_x / double($dbu) + 1.5 * $outward}] [expr {$pin_y / double($dbu)}]]

    set before [{*}$gap_of]
    set gap    $before
    set nets   [list [[$iterm getNet] getName]]
    set buffer [delay_buffer $iterm]
    if {$buffer ne ""} {
      lappend nets [[[$buffer findITerm A] getNet] getName]
      set gap [size_delay_buffer $buffer $cells $gap_of]
      if {$gap < 0} {
        remove_delay_buffer $buffer $iterm
        set without [{*}$gap_of]
        if {abs($without) < abs($gap)} {
          set gap $without
        } else {
          set gap [insert_delay_buffer $iterm $pin $location $name $cells $gap_of]
        }
      }
    }

    for {set added 0} {$added < $most && $gap > 0} {incr added} {
      set trial [insert_delay_buffer $iterm $pin $location $name $cells $gap_of]
      if {abs($trial) >= abs($gap)} {
        remove_delay_buffer [delay_buffer $iterm] $iterm
        break
      }
      set gap $trial
    }

    # Nets whose pins changed, as they stand now
    if {abs($gap - $before) > 0.05} {
      lappend nets [[$iterm getNet] getName]
      set buffer [delay_buffer $iterm]
      if {$buffer ne ""} {
        lappend nets [[[$buffer findITerm A] getNet] getName]
      }
      foreach net $nets {
        if {[$block findNet $net] ne "NULL"} {
          lappend touched $net
        }
      }
    }
    puts [format "%s: registers %.1f ps before the mean, %.1f ps before this round" $name $gap $before]
  }
  return [lsort -unique $touched]
}

# Inserts one delay buffer in front of the pin, of the best master among
# cells, and returns the gap that is left
proc insert_delay_buffer {iterm pin location name cells gap_of} {
  insert_buffer -buffer_cell [lindex $cells 0] -load_pins $pin -location $location \
    -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
  size_delay_buffer [delay_buffer $iterm] $cells $gap_of
}
