# ============================================================================
# eco_place.tcl : ECO cells placed, clocked, stitched and repaired
# ============================================================================

source flow/scripts/load.tcl
source flow/scripts/eco_cones.tcl
load_design patched

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(LAYERS)
set_wire_rc -clock -layer $::env(CLOCK_LAYER)
foreach script [list $::env(PNR_SETTINGS) $::env(PNR_STAGE_SETTINGS) $::env(PNR_POST_PLACE_SETTINGS)] {
  if {$script ne ""} {
    source $script
  }
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set eco    $build/eco
set report $build/reports/eco_place.rpt

proc read_lines {file} {
  set channel [open $file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  lsearch -all -inline -not -exact $lines ""
}

set new_cells [read_lines $eco/new_cells.txt]
set registers {}
foreach line [read_lines $eco/new_registers.txt] {
  dict set registers {*}$line
}
set fresh {}
foreach name [concat $new_cells [dict keys $registers]] {
  dict set fresh $name 1
}
set touched {}
foreach name [read_lines $eco/touched_nets.txt] {
  dict set touched $name 1
}
puts "ECO cells: [llength $new_cells] gates, [dict size $registers] registers"

# ----------------------------------------------------------------------------
# First places
# ----------------------------------------------------------------------------
# Fill makes way; the route stage puts it back. Each new cell starts at the
# mean of the placed pins on its nets, in passes, so that cells between new
# cells follow their neighbours. A new flop goes by its data nets alone: its
# clock, scan input and scan enable are still on the ports' nets.
remove_fillers

proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list $x $y
}

set core [$block getCoreArea]
set placed {}
for {set pass 0} {$pass < 6} {incr pass} {
  foreach name [dict keys $fresh] {
    set inst [$block findInst $name]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set mterm [$iterm getMTerm]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
          || [$mterm getSigType] eq "CLOCK" || [$mterm getName] in {SE SI}} {
        continue
      }
      foreach other [$net getITerms] {
        set owner [[$other getInst] getName]
        if {$owner eq $name || ([dict exists $fresh $owner] && ![dict exists $placed $owner])} {
          continue
        }
        lassign [pin_place $other] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count == 0} {
      continue
    }
    set x [expr {min(max($sum_x / $count, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($sum_y / $count, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed $name 1
  }
}
if {[dict size $placed] != [dict size $fresh]} {
  error "[expr {[dict size $fresh] - [dict size $placed]}] ECO cells have no placed neighbour"
}

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------
# A clock net's domain: its port, or the enable of its clock gate, which the
# gate's copies share
proc clock_domain {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return port:[$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    set enable [$driver findITerm ENA]
    if {$enable ne "NULL"} {
      set net [$enable getNet]
      while {$net ne "NULL"} {
        set source ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set source [$iterm getInst]
          }
        }
        if {$source eq "" || [eco::passive [[$source getMaster] getName]] < 0} {
          break
        }
        set net [[$source findITerm A] getNet]
      }
      return enable:[$net getName]
    }
    if {[eco::passive $master] < 0} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Every register clock pin of the database by the domain of its net, as
# {x y net} items
set sinks {}
set domains {}
foreach inst [$block getInsts] {
  if {[dict exists $fresh [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  set net [$clock getNet]
  if {![dict exists $domains [$net getName]]} {
    dict set domains [$net getName] [clock_domain $net]
  }
  lappend sinks [concat [pin_place $clock] [list [$net getName] [dict get $domains [$net getName]] [$inst getName]]]
}

# Each new register joins the clock net of the nearest register of its
# domain, so that it hangs on an existing leaf and no clock buffer is added
proc nearest_sink {x y domain {kind ""}} {
  set best ""
  set best_distance 0
  foreach sink $::sinks {
    lassign $sink sx sy net sink_domain owner
    if {$sink_domain ne $domain} {
      continue
    }
    if {$kind ne "" && ![string match $kind [[[$::block findInst $owner] getMaster] getName]]} {
      continue
    }
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $sink
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

set leaf_log {}
dict for {name domain} $registers {
  set flop [$block findInst $name]
  lassign [pin_place [$flop findITerm CLK]] x y
  lassign [nearest_sink $x $y $domain] sink distance
  if {$sink eq ""} {
    error "no clock leaf of domain $domain for $name"
  }
  set net [$block findNet [lindex $sink 2]]
  [$flop findITerm CLK] disconnect
  [$flop findITerm CLK] connect $net
  dict set touched [$net getName] 1
  lappend leaf_log [format "%-52s %-28s %6.1f um to %s" $name [$net getName] [expr {$distance / double($dbu)}] [lindex $sink 4]]
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Each new register takes the scan enable of its nearest scan flop and
# enters the chain right behind it: the flop that followed now follows the
# new one
dict for {name domain} $registers {
  set flop [$block findInst $name]
  lassign [pin_place [$flop findITerm CLK]] x y
  set skipped {}
  while 1 {
    set nearest ""
    set nearest_distance 0
    foreach sink $sinks {
      lassign $sink sx sy net sink_domain owner
      if {$sink_domain ne $domain || [dict exists $skipped $owner]} {
        continue
      }
      if {![string match SDFH* [[[$block findInst $owner] getMaster] getName]]} {
        continue
      }
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $owner
        set nearest_distance $distance
      }
    }
    if {$nearest eq ""} {
      error "no scan flop to stitch $name behind"
    }
    set before [$block findInst $nearest]
    set output [[$before findITerm QN] getNet]
    set next ""
    foreach iterm [$output getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        set next $iterm
      }
    }
    if {$next ne ""} {
      break
    }
    # The last flop of a chain drives the scan output
    dict set skipped $nearest 1
  }
  [$flop findITerm SE] disconnect
  [$flop findITerm SE] connect [[$before findITerm SE] getNet]
  $next disconnect
  [$flop findITerm SI] disconnect
  [$flop findITerm SI] connect $output
  $next connect [[$flop findITerm QN] getNet]
  foreach net [list $output [[$flop findITerm QN] getNet] [[$before findITerm SE] getNet]] {
    dict set touched [$net getName] 1
  }
  lappend sinks [list $x $y [[$flop findITerm CLK] getNet] $domain $name]
}

# Chains from each scan input to its output. From each net the search goes
# through buffers and inverters to the next scan input pin, or to the scan
# output.
proc next_in_chain {net index} {
  set work [list $net]
  while {[llength $work] > 0} {
    set work [lassign $work net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$index\]"} {
        return end
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[eco::passive [[$inst getMaster] getName]] >= 0} {
        lappend work [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

proc chain_length {index} {
  set block [ord::get_db_block]
  set net   [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops 0
  while {$flops < 100000} {
    set next [next_in_chain $net $index]
    if {$next eq "end"} {
      return $flops
    }
    if {$next eq ""} {
      error "scan chain $index breaks after $flops flops at [$net getName]"
    }
    incr flops
    set net [[$next findITerm QN] getNet]
  }
  error "scan chain $index does not end"
}

set chain_log {}
foreach {index clock} $::env(SCAN_CHAINS) {
  set length [chain_length $index]
  lappend chain_log "scan chain $index on $clock: $length flops"
  puts "scan chain $index on $clock: $length flops"
}

# ----------------------------------------------------------------------------
# Legal places, with every A0 cell held
# ----------------------------------------------------------------------------
global_route -start_incremental

set held {}
foreach inst [$block getInsts] {
  if {![dict exists $fresh [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Repair of the new cells alone
# ----------------------------------------------------------------------------
# Every A0 cell and every net that the patch left alone is kept from the
# repair, so that it sizes and buffers only the new cells and their nets
set before_repair {}
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] [[$inst getMaster] getName]
  if {![dict exists $fresh [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
  }
}

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# The repair's own cells join the new ones; an A0 cell that it touched
# anyway is an error
set repaired {}
set changed_a0 {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_repair $name]} {
    lappend repaired $name
    dict set fresh $name 1
  } elseif {![dict exists $fresh $name] && [dict get $before_repair $name] ne [[$inst getMaster] getName]} {
    lappend changed_a0 $name
  }
}
dict for {name master} $before_repair {
  if {![dict exists $fresh $name] && [$block findInst $name] eq "NULL"} {
    lappend changed_a0 $name
  }
}

# ----------------------------------------------------------------------------
# Global route of the touched nets
# ----------------------------------------------------------------------------
# Every net on a new cell, and every net that the patch or the stitching
# touched, loses its wires and is routed again
foreach name [dict keys $fresh] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
global_route -end_incremental -congestion_report_file $build/reports/eco_groute_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Report and lists for the route stage
# ----------------------------------------------------------------------------
set channel [open $report w]
puts $channel [format "%-36s %d" "ECO gates" [llength $new_cells]]
puts $channel [format "%-36s %d" "ECO registers" [dict size $registers]]
puts $channel [format "%-36s %d" "repair cells" [llength $repaired]]
puts $channel [format "%-36s %d" "A0 cells changed by the repair" [llength $changed_a0]]
puts $channel [format "%-36s %d" "nets with wires removed" $rerouted]
puts $channel [format "%-36s %d" "nets touched" [dict size $touched]]
puts $channel [format "%-36s %.1f ps" "worst setup slack" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $channel [format "%-36s %.1f ps" "worst hold slack" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $channel "\nclock leaves"
foreach line $leaf_log {
  puts $channel "  $line"
}
puts $channel "\nscan chains"
foreach line $chain_log {
  puts $channel "  $line"
}
foreach name $changed_a0 {
  puts $channel "A0 cell changed: $name"
}
close $channel
puts [exec cat $report]

set channel [open $eco/placed_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
set channel [open $eco/eco_cells.txt w]
puts $channel [join [lsort [dict keys $fresh]] \n]
close $channel

if {[llength $changed_a0] > 0} {
  error "the repair changed [llength $changed_a0] A0 cells, first [lindex $changed_a0 0]"
}

save_stage placed
