# ============================================================================
# eco_repair.tcl : ECO cells repaired on the routed, extracted wires
# ============================================================================

source flow/scripts/load.tcl
load_design eco_routed

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(LAYERS)
set_wire_rc -clock -layer $::env(CLOCK_LAYER)
foreach script [list $::env(PNR_SETTINGS) $::env(PNR_STAGE_SETTINGS) $::env(PNR_POST_PLACE_SETTINGS)] {
  if {$script ne ""} {
    source $script
  }
}
set ::clock_tree_built 1

set block [ord::get_db_block]
proc read_lines {file} {
  set channel [open $file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  lsearch -all -inline -not -exact $lines ""
}

proc destroy_wires {names} {
  foreach name $names {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# ----------------------------------------------------------------------------
# Repair of the ECO cells on extracted parasitics
# ----------------------------------------------------------------------------
# The placement stage repaired on estimates. On the routed wires the ECO
# cells are sized and buffered once more, with every A0 cell held in place
# and kept from the repair. The nets that change lose their wires, and the
# route stage that follows routes them in a session of its own.
set fresh {}
foreach name [read_lines $build/eco/eco_cells.txt] {
  dict set fresh $name 1
}
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

extract_parasitics -ext_model_file $rules
write_spef $build/eco_route.spef
read_spef $build/eco_route.spef

# The port delays count from the registers' mean clock arrival, which the
# constraints take from the extracted tree
read_sdc $::env(FLOW_SDC)
puts [format "before the repair: setup %.1f ps, hold %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# ----------------------------------------------------------------------------
# Threshold swap on the paths that miss
# ----------------------------------------------------------------------------
# The new grant logic lengthens A0 paths into the SRAMs' addresses and
# enables. Their gates take the SLVT twin of their master, which has the
# same footprint and pins, so that no cell moves and no wire changes. Clock
# cells and capturing registers keep theirs.
proc slvt_twin {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${base}SL]
  expr {$twin eq "NULL" ? "" : $twin}
}

set tried   {}
set swapped {}
for {set pass 1} {$pass <= 8} {incr pass} {
  set count 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 4 \
                      -slack_max $::env(SETUP_MARGIN)] {
    foreach pin [[$path_end path] pins] {
      if {![$pin is_driver] || [$pin instance] eq "NULL"} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || [dict exists $tried [$inst getName]] || [[$inst getMaster] isBlock]} {
        continue
      }
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        continue
      }
      set master [$inst getMaster]
      set twin [slvt_twin [$master getName]]
      if {$twin eq ""} {
        continue
      }
      dict set tried [$inst getName] 1
      $inst swapMaster $twin

      # A faster cell can break hold on the paths through it
      if {[get_property $pin slack_min] < $::env(HOLD_MARGIN)} {
        $inst swapMaster $master
        continue
      }
      dict set swapped [$inst getName] 1
      incr count
    }
  }
  puts [format "threshold swap pass %d: %d cells, setup %.1f ps" $pass $count \
    [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  if {$count == 0} {
    break
  }
}

# Masters and nets of every cell, A0 cells held and kept
set held   {}
set before {}
set pins   {}
set open   {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set before $name [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $fresh $name]} {
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict lappend pins $name [$net getName]
      if {[$net getSigType] ne "CLOCK"} {
        dict set open [$net getName] 1
      }
    }
  }
}
foreach net [$block getNets] {
  if {![dict exists $open [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
  }
}

global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Nets of cells that the repair added, sized, moved or removed are routed
# again
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now  [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  if {[dict exists $before $name] && ![dict exists $fresh $name]} {
    error "the repair changed A0 cell $name"
  }
  dict set fresh $name 1
  lappend changed $name
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      destroy_wires [list [$net getName]]
    }
  }
}
dict for {name master} $before {
  if {[dict exists $fresh $name] && [$block findInst $name] eq "NULL"} {
    dict unset fresh $name
    lappend changed $name
    destroy_wires [dict get $pins $name]
  }
}
global_route -end_incremental
puts "the repair added, sized, moved or removed [llength $changed] ECO cells"
puts "[dict size $swapped] cells took their SLVT twin"

set channel [open $build/eco/swapped_cells.txt w]
puts $channel [join [lsort [dict keys $swapped]] \n]
close $channel

set channel [open $build/eco/repaired_cells.txt w]
puts $channel [join [lsort [dict keys $fresh]] \n]
close $channel

save_stage repaired
