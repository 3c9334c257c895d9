# ============================================================================
# stitch.tcl : scan chains stitched by location
# ============================================================================

# The clock port that reaches a flop's clock pin, through buffers and gates
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return ""
}

# Flops in serpentine order: strips of the die from south to north, each
# walked west to east and back in turn
proc serpentine {flops strips} {
  set die [[ord::get_db_block] getDieArea]
  set strip_height [expr {double([$die dy]) / $strips}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set strip [expr {min($strips - 1, int(($y - [$die yMin]) / $strip_height))}]
    set along [expr {$strip % 2 ? -$x : $x}]
    lappend keyed [list $strip $along $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lindex $item 2
  }
}

# The flop of the list nearest a port, other than a synchronizer's first stage
proc nearest_flop {flops port} {
  set box [[[ord::get_db_block] findBTerm $port] getBBox]
  set best ""
  set best_distance 0
  foreach inst $flops {
    if {[string match *stage1* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

proc distance_between {first second} {
  lassign [$first getLocation] x0 y0
  lassign [$second getLocation] x1 y1
  expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

# Stitches the scan flops of each clock into its chains: chains is a list of
# {index clock}, and each chain of one clock takes an equal run of its flops.
# The scan ports have a quarter of the period inside the level, so each chain
# starts and ends at the flops nearest its ports, and the long hops to and
# from its run have the whole period.
proc stitch_scan_chains {chains} {
  set block [ord::get_db_block]
  set by_clock {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend by_clock [clock_source $inst] $inst
    }
  }
  set per_clock {}
  foreach {index clock} $chains {
    dict lappend per_clock $clock $index
  }
  dict for {clock indexes} $per_clock {
    if {![dict exists $by_clock $clock]} {
      error "no scan flops on clock $clock"
    }
    set flops [dict get $by_clock $clock]
    set ends  {}
    foreach index $indexes {
      set first [nearest_flop $flops "scan_in\[$index\]"]
      set flops [lsearch -all -inline -not -exact $flops $first]
      set last  [nearest_flop $flops "scan_out\[$index\]"]
      set flops [lsearch -all -inline -not -exact $flops $last]
      dict set ends $index [list $first $last]

      # The last flop drives the scan output, whose budget holds in
      # functional mode too, and repair never resizes a scan flop, so it
      # takes the SLVT twin
      set master [[$last getMaster] getName]
      if {[regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} fast] && $fast ne $master} {
        $last swapMaster [[ord::get_db] findMaster $fast]
      }
    }
    set ordered [serpentine $flops [expr {8 * [llength $indexes]}]]
    set count   [llength $ordered]
    set share   [expr {int(ceil(double($count) / [llength $indexes]))}]
    set start   0
    foreach index $indexes {
      lassign [dict get $ends $index] first last
      set run [lrange $ordered $start [expr {$start + $share - 1}]]
      incr start $share
      if {[llength $run] > 1 && [distance_between $first [lindex $run 0]] > [distance_between $first [lindex $run end]]} {
        set run [lreverse $run]
      }
      set chain [concat [list $first] $run [list $last]]
      link_chain $index $chain
      puts "scan chain $index on $clock: [llength $chain] flops"
    }
  }
}

proc link_chain {index chain} {
  set block [ord::get_db_block]

  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $chain {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${index}_[$inst getId]"]
      $output connect $previous
    }
  }

  # The scan output leaves its tie and takes the last flop of the chain
  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tied getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }
}
