# ============================================================================
# vt_swap.tcl : last setup misses of a routed level mended by threshold swaps
# ============================================================================

# The routed database and its extracted parasitics, timed at every corner
# of TIMING_CORNERS. The cells of each path that misses setup are swapped
# to the next faster threshold flavour of the same cell (RVT to LVT, LVT to
# SLVT), which has the same outline and pins, so no wire changes and the
# parasitics stand. Clock cells, registers and blocks are left alone. A
# round swaps the cells of every path with less than SETUP_TARGET ps of
# setup slack; the rounds stop when the target is met, when no cell is
# left to swap, or when hold at any corner would fall below HOLD_FLOOR ps,
# in which case the round is undone.

source flow/scripts/load.tcl
load_design routed
foreach corner $corners {
  read_spef -corner $corner $::env(PARASITICS)
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

set hold_floor $::env(HOLD_FLOOR)
set target     $::env(SETUP_TARGET)

# Worst slack in ps
proc worst {min_max} {
  sta::time_sta_ui [sta::worst_slack_cmd $min_max]
}
set db         [ord::get_db]

# The next faster flavour of a master, or an empty string
proc faster_master {name} {
  global db
  foreach {from to} {_R _L _L _SL} {
    if {[string match *_ASAP7_75t$from $name]} {
      set faster [regsub "_ASAP7_75t$from\$" $name "_ASAP7_75t$to"]
      if {[$db findMaster $faster] ne "NULL"} {
        return $faster
      }
    }
  }
  return ""
}

proc clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

set swapped 0
for {set round 1} {$round <= 10} {incr round} {
  set setup [worst max]
  set hold  [worst min]
  puts [format "round %d: setup %.2f ps, hold %.2f ps" $round $setup $hold]
  if {$setup >= $target} {
    break
  }
  set cells {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $target] {
    foreach point [get_property $path_end points] {
      set pin  [get_property $point pin]
      set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL"} {
        continue
      }
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [clock_cell $inst]} {
        continue
      }
      if {[faster_master [$master getName]] ne ""} {
        dict set cells [$inst getName] [$master getName]
      }
    }
  }
  if {[dict size $cells] == 0} {
    puts "no cell left to swap"
    break
  }
  dict for {name from} $cells {
    [[ord::get_db_block] findInst $name] swapMaster [$db findMaster [faster_master $from]]
  }
  set hold_after [worst min]
  if {$hold_after < $hold_floor} {
    dict for {name from} $cells {
      [[ord::get_db_block] findInst $name] swapMaster [$db findMaster $from]
    }
    puts [format "round %d undone: hold would fall to %.2f ps" $round $hold_after]
    break
  }
  incr swapped [dict size $cells]
  puts "round $round: [dict size $cells] cells swapped"
}
puts [format "%d cells swapped; setup %.2f ps, hold %.2f ps" $swapped \
  [worst max] [worst min]]

save_stage swapped
