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

# The tree builder feeds each block's clock pin from a buffer of its own,
# beside the subtrees of the registers on the same net, and balances it
# against the latency that the block's view gives. It clocked the blocks
# late: in run "link reset" u_part0 and u_part2 came 16 and 11 ps after
# the registers' mean at the tree and 18 ps after it once routed, and in
# run "port buffers" routing left the latest block 27 ps late, so that the
# others had to be brought to it. A buffer of cell in front of the other
# loads of each net that feeds a block's buffer delays the registers and
# SRAMs below it, so that the blocks come early, for their delay buffers
# to bring them back to the mean. Returns the nets so delayed.
proc delay_register_subtrees {latencies clock_pin cell} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]

  # Each block's own buffer, and the net that feeds it
  set feeders {}
  set nets    {}
  foreach inst [$block getInsts] {
    if {![dict exists $latencies [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm $clock_pin] getNet]
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || [llength [$net getITerms]] != 2} {
      error "[$inst getName]/$clock_pin has no tree buffer of its own"
    }
    lappend feeders $driver
    lappend nets [[$driver findITerm A] getNet]
  }

  set delayed {}
  foreach net [lsort -unique $nets] {
    set pins {}
    set x 0
    set y 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal] || [$term getInst] in $feeders} {
        continue
      }
      lappend pins [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
      lassign [$term getAvgXY] found px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
    if {[llength $pins] == 0} {
      continue
    }
    set location [list [expr {$x / double([llength $pins]) / $dbu}] [expr {$y / double([llength $pins]) / $dbu}]]
    insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
      -buffer_name register_clock_delay -net_name register_clock_delay
    puts "[llength $pins] loads of [$net getName] behind a $cell"
    lappend delayed [$net getName]
  }
  return $delayed
}

# One pass of balance_block_clocks: each block brought to target, the nets
# whose pins changed added to the caller's list touched_var; returns a dict
# of each block's gap left
proc balance_block_pass {blocks latencies clock_pin clock corner cells most target touched_var} {
  upvar 1 $touched_var touched
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set gaps  {}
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
    puts [format "%s: registers %.1f ps before the target, %.1f ps before this round" $name $gap $before]
    dict set gaps $name $gap
  }
  return $gaps
}


# Brings each block instance's registers to the top's mean arrival, or to
# the latest block's, with buffers in front of its clock pin, and returns
# the nets whose pins changed. The buffers' masters come from cells, about
# 15 to 35 ps at SS with a block's pin as load: one master alone (23 ps for
# BUFx4f) left two partitions 14 ps late in run "top margin". A buffer
# already in front of the pin is sized again or taken out, since its wires
# were estimates before routing, and more go in while one brings the
# registers nearer.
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

  # A block that comes late with no delay buffer in front of it cannot be
  # brought earlier, so the others are brought to it: the lanes between
  # blocks then see no skew, and the top's registers see all blocks equally
  # late. Routing left u_part0 and u_part2 18 ps late in run "link reset",
  # and lanes from them into the other two blocks missed setup by 35 ps.
  set late 0.0
  foreach inst $blocks {
    if {[delay_buffer [$inst findITerm $clock_pin]] eq ""} {
      set gap [block_gap $target [get_pins [$inst getName]/$clock_pin] $clock $corner \
                 [dict get $latencies [[$inst getMaster] getName]]]
      set late [expr {min($late, $gap)}]
    }
  }
  if {$late < 0} {
    set target [expr {$target - $late}]
    puts [format "the blocks brought to %.1f ps after the mean, as the latest" [expr {-$late}]]
  }

  # A block that a buffer in front of it leaves late, since buffers come in
  # steps of 15 ps or so, is the latest too: the others are brought to it
  # in a second pass. In run "b0 view" u_part3 stayed 9.6 ps late beside
  # u_part2 7.9 ps early, and the lanes between them missed setup.
  set gaps [balance_block_pass $blocks $latencies $clock_pin $clock $corner $cells $most $target touched]
  set latest [tcl::mathfunc::min {*}[dict values $gaps]]
  if {$latest < -2.0} {
    set target [expr {$target - $latest}]
    puts [format "the blocks brought %.1f ps later, to the latest" [expr {-$latest}]]
    balance_block_pass $blocks $latencies $clock_pin $clock $corner $cells $most $target touched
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
