# ============================================================================
# clock_leaves.tcl : SRAM clock pins moved onto the register tree
# ============================================================================

# Disconnects the clock pin of every instance of the given masters and
# returns {iterm clock-port} pairs for attach_sram_clocks
proc detach_sram_clocks {masters} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    set iterm [$inst findITerm clk]
    set net   [$iterm getNet]
    set ports [$net getBTerms]
    if {[llength $ports] != 1} {
      error "[$inst getName]/clk is not driven by a clock port"
    }
    lappend detached [list $iterm [[lindex $ports 0] getName]]
    $iterm disconnect
  }
  puts "detached [llength $detached] SRAM clock pins"
  return $detached
}

# The clock port that reaches a net through buffers and inverters alone, or
# an empty string where a clock gate or other logic stands between
proc ungated_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      return ""
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Leaf nets of the tree: nets that a buffer drives into register and clock
# gate pins alone, with no clock gate above them, as a dict from clock port
# to nets. A net that also drives clock buffers lies higher in the tree, and
# an SRAM pin there would delay every register below it.
proc register_leaves {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    set registers 0
    set others    0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[[$iterm getMTerm] getName] eq "CLK" && [$master isSequential]} {
        incr registers
      } else {
        incr others
      }
    }
    if {$registers == 0 || $others > 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set port [ungated_source $net]
    if {$port ne ""} {
      dict lappend leaves $port $net
    }
  }
  return $leaves
}

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Joins each detached clock pin to the leaf of its clock whose driver is
# nearest to the pin. An SRAM clock pin loads a leaf like a dozen registers,
# which the tree was not sized for, so each leaf that takes one gets the
# next larger driver, before the repairs that follow the tree.
proc attach_sram_clocks {detached {larger ""}} {
  set leaves [register_leaves]
  set loaded {}
  foreach item $detached {
    lassign $item iterm port
    if {![dict exists $leaves $port]} {
      error "no register leaf of clock $port"
    }
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach net [dict get $leaves $port] {
      lassign [[leaf_driver $net] getAvgXY] found dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    $iterm connect $best
    set dbu [[ord::get_db_block] getDefUnits]
    puts [format "%s/clk on leaf %s, driver %.1f um away" [[$iterm getInst] getName] [$best getName] \
      [expr {$best_distance / double($dbu)}]]
    dict set loaded [[leaf_driver $best] getInst] 1
  }

  # Leaf drivers upsized
  if {$larger eq ""} {
    return
  }
  set master [[ord::get_db] findMaster $larger]
  if {$master eq "NULL"} {
    error "no master $larger"
  }
  foreach driver [dict keys $loaded] {
    set from [[$driver getMaster] getName]
    if {$from ne $larger && [regexp {^BUF} $from]} {
      $driver swapMaster $master
      puts "leaf driver [$driver getName] from $from to $larger"
    }
  }
}

# Rising arrival at a pin, early and late averaged, at the first corner
proc rising_arrival {pin} {
  set corner [lindex $::env(TIMING_CORNERS) 0]
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# Gives each detached clock pin a buffer of its own, placed at the pin and
# fed from the net one level above a leaf, so that the buffer takes that
# leaf driver's place at the same level. Where no registers lie near an
# SRAM, the nearest leaf driver stood up to 92 um away, and the SRAM's clock
# came 52 ps after the registers' median (run "top split"), which its read
# paths lost. The nearest leaf's level can still be late: in run "top
# delay" an SRAM so fed was clocked 39 ps after the mean, and 90 tag write
# words missed setup. Of the few leaves nearest the pin, the one whose
# driver's arrival lies nearest the register-weighted mean of all leaf
# drivers is taken; with one choice, the nearest leaf. Arrivals need
# propagated clocks and parasitics.
proc attach_sram_clocks_buffered {detached buffer {choices 1}} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  if {$master eq "NULL"} {
    error "no master $buffer"
  }
  set leaves [register_leaves]

  # Each leaf driver's arrival, and their mean weighted by registers
  set arrivals {}
  set weighted 0.0
  set sinks    0
  foreach net [expr {$choices > 1 ? [concat {*}[dict values $leaves]] : {}}] {
    set driver [leaf_driver $net]
    set time   [rising_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
    set count  [expr {[llength [$net getITerms]] - 1}]
    dict set arrivals [$net getName] $time
    set weighted [expr {$weighted + $time * $count}]
    incr sinks $count
  }
  set target [expr {$weighted / max(1, $sinks)}]
  if {$choices > 1} {
    puts [format "leaf drivers: mean arrival %.1f ps over %d registers" $target $sinks]
  }

  set count 0
  foreach item $detached {
    lassign $item iterm port
    if {![dict exists $leaves $port]} {
      error "no register leaf of clock $port"
    }
    lassign [$iterm getAvgXY] found x y
    set near {}
    foreach net [dict get $leaves $port] {
      lassign [[leaf_driver $net] getAvgXY] found dx dy
      lappend near [list [expr {abs($dx - $x) + abs($dy - $y)}] $net]
    }
    set best ""
    foreach entry [lrange [lsort -real -index 0 $near] 0 [expr {$choices - 1}]] {
      lassign $entry distance net
      set offset [expr {$choices > 1 ? abs([dict get $arrivals [$net getName]] - $target) : 0.0}]
      if {$best eq "" || $offset < $best_offset} {
        set best          $net
        set best_offset   $offset
        set best_distance $distance
      }
    }
    set input [[[leaf_driver $best] getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      error "leaf driver of [$best getName] has no input net"
    }
    set parent [$input getNet]
    set name   "clkbuf_sram_$count"
    set cell   [odb::dbInst_create $block $master $name]
    [$cell findITerm A] connect $parent
    set net [odb::dbNet_create $block "clknet_sram_$count"]
    $net setSigType CLOCK
    [$cell findITerm Y] connect $net
    $iterm connect $net
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set dbu [$block getDefUnits]
    puts [format "%s/clk on %s from %s, above leaf %s %.1f um away, %.1f ps off the mean" \
      [[$iterm getInst] getName] $name [$parent getName] [$best getName] \
      [expr {$best_distance / double($dbu)}] $best_offset]
    incr count
  }
}
