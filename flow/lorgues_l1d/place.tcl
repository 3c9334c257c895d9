# ============================================================================
# place.tcl : placement guides of the cluster top
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDefUnits])}
}

# ----------------------------------------------------------------------------
# Core port cells
# ----------------------------------------------------------------------------
# A cell between a core port and its partition pin (the ready gate) stands
# fixed beside the port, so that neither of its nets crosses a partition,
# whose horizontal layers are all obstructed
set site  [[lindex [$block getRows] 0] getSite]
set fixed 0
foreach bterm [$block getBTerms] {
  if {![regexp {^c[0-3]_} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    set box    [$bterm getBBox]
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    if {[$box xMin] == [$die xMin]} {
      set x [expr {[$die xMin] + 2 * $width}]
    } else {
      set x [expr {[$die xMax] - 3 * $width}]
    }
    set x [expr {[$site getWidth] * ($x / [$site getWidth])}]
    set y [expr {$height * ((([$box yMin] + [$box yMax]) / 2) / $height)}]
    foreach row [$block getRows] {
      lassign [$row getOrigin] row_x row_y
      if {$row_y == $y && $row_x <= $x} {
        $inst setOrient [$row getOrient]
        break
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr fixed
  }
}
puts "$fixed core port cells fixed beside their ports"

# Each ready gate's reset synchronizer, and the test-mode bypass between it
# and the gate, stand fixed in the edge strip at the mouth of the channel
# between the column's partitions, 2 um from the die edge, clear of the taps
# at the row ends. rst_n and test_mode then reach them through the channel,
# the only way into the strip that does not cross a partition, and only the
# synchronized reset runs along the strip to the gate. The bypass term of
# the pins alone (test_mode and rst_n) is one cell that synthesis shares
# between the four gates, and it joins the spine's synchronizer below.
set edge_room  [expr {2 * $dbu}]
set site_width [$site getWidth]
set row_step   [$site getHeight]

set ready_gates   {}
set shared_bypass {}
for {set core 0} {$core < 4} {incr core} {
  foreach iterm [[[$block findBTerm c${core}_req_ready] getNet] getITerms] {
    lappend ready_gates [$iterm getInst]
  }
}

for {set core 0} {$core < 4} {incr core} {
  set bterm [$block findBTerm c${core}_req_ready]
  set north [expr {$core % 2 == 0}]
  if {$north} {
    set y [expr {[[[$block findInst u_part$core] getBBox] yMin] - 2 * $row_step}]
  } else {
    set y [expr {[[[$block findInst u_part$core] getBBox] yMax] + $row_step}]
  }
  set y [expr {$row_step * (($y + $row_step - 1) / $row_step)}]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match u_core${core}_reset_sync.* [$inst getName]]} {
      lappend flops $inst
    }
  }
  foreach iterm [[$bterm getNet] getITerms] {
    foreach input [[$iterm getInst] getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      set gates 0
      foreach sink [[$input getNet] getITerms] {
        if {[$sink getInst] in $ready_gates} {
          incr gates
        }
      }
      if {$gates > 1} {
        foreach source [[$input getNet] getITerms] {
          if {[$source isOutputSignal] && [$source getInst] ni $shared_bypass} {
            lappend shared_bypass [$source getInst]
          }
        }
        continue
      }
      foreach source [[$input getNet] getITerms] {
        set inst [$source getInst]
        if {[$source isOutputSignal] && ![[$inst getMaster] isBlock] && ![[$inst getMaster] isSequential]} {
          lappend flops $inst
        }
      }
    }
  }
  set orient R0
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    if {$row_y == $y} {
      set orient [$row getOrient]
      break
    }
  }
  if {$core < 2} {
    set x [expr {[$die xMin] + $edge_room}]
  } else {
    set x [expr {[$die xMax] - $edge_room}]
    foreach inst $flops {
      set x [expr {$x - [[$inst getMaster] getWidth] - $site_width}]
    }
  }
  foreach inst $flops {
    set x [expr {$site_width * ($x / $site_width)}]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth] + $site_width}]
  }
  puts [format "core %d ready reset synchronizer: %d cells fixed at y %.3f um" $core [llength $flops] [microns $y]]
}

# ----------------------------------------------------------------------------
# Edge strips and channels
# ----------------------------------------------------------------------------
# The strips along the west and east edges hold the core ports' buffers, and
# the channels between the partitions of a column are the only way across a
# column for horizontal wires. Soft blockages keep the spine's logic out of
# both during global placement, which otherwise spreads it into them, over
# the partitions; buffers of the repair may still stand there.
set west [[$block findInst u_part0] getBBox]
set east [[$block findInst u_part2] getBBox]
set keep_out [list \
  [list [$die xMin] [$die yMin] [$west xMin] [$die yMax]] \
  [list [$east xMax] [$die yMin] [$die xMax] [$die yMax]]]
foreach {south north} {u_part1 u_part0 u_part3 u_part2} {
  set low  [[$block findInst $south] getBBox]
  set high [[$block findInst $north] getBBox]
  lappend keep_out [list [$low xMin] [$low yMax] [$low xMax] [$high yMin]]
}
foreach box $keep_out {
  set blockage [odb::dbBlockage_create $block {*}$box]
  $blockage setSoft
  puts [format "soft blockage x %.3f to %.3f um, y %.3f to %.3f um" \
    [microns [lindex $box 0]] [microns [lindex $box 2]] [microns [lindex $box 1]] [microns [lindex $box 3]]]
}

# ----------------------------------------------------------------------------
# L2 request registers
# ----------------------------------------------------------------------------
# The registers that drive the L2 outputs, found from the ports back through
# at most one inverter or buffer, stand in a band above the pins they drive,
# clear of the edge so that the port buffers fit below them
set l2_registers {}
set pin_low  1e12
set pin_high 0
foreach bterm [$block getBTerms] {
  if {![string match l2_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set driver ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && ![[$driver getMaster] isSequential] && [llength [$driver getITerms]] <= 4} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        foreach source [[$iterm getNet] getITerms] {
          if {[$source isOutputSignal]} {
            set driver [$source getInst]
          }
        }
      }
    }
  }
  if {$driver eq "" || ![[$driver getMaster] isSequential]} {
    continue
  }
  if {$driver ni $l2_registers} {
    lappend l2_registers $driver
  }
  set box [$bterm getBBox]
  set pin_low  [expr {min($pin_low, [$box xMin])}]
  set pin_high [expr {max($pin_high, [$box xMax])}]
}

set l2_area 0
foreach inst $l2_registers {
  set master [$inst getMaster]
  set l2_area [expr {$l2_area + [$master getWidth] * double([$master getHeight])}]
}
set row_height [$site getHeight]
set port_rows  4
set l2_fill    0.5
set l2_rows    [expr {int(ceil($l2_area / $l2_fill / ($pin_high - $pin_low) / $row_height))}]
set region [odb::dbRegion_create $block l2_requests]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $pin_low [expr {$port_rows * $row_height}] \
  $pin_high [expr {($port_rows + $l2_rows) * $row_height}]
set group [odb::dbGroup_create $region l2_requests]
foreach inst $l2_registers {
  $group addInst $inst
}
puts [format "region l2_requests: %d registers, x %.3f to %.3f um, %d rows above %d for the port buffers" \
  [llength $l2_registers] [microns $pin_low] [microns $pin_high] $l2_rows $port_rows]

# ----------------------------------------------------------------------------
# L2 response register
# ----------------------------------------------------------------------------
# The register that takes the L2 response inputs, found from the ports
# forward through a buffer and a load multiplexer at most, stands in a band
# above those pins. Left free, it follows the response buffer toward the
# lanes in the middle of the spine, and the late response valid, which
# loads it, then crosses half the die.
set rsp_registers {}
set pin_low  1e12
set pin_high 0
foreach bterm [$block getBTerms] {
  if {![string match l2_rsp_* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  set front [list [$bterm getNet]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
          if {$inst ni $rsp_registers} {
            lappend rsp_registers $inst
          }
        } elseif {![[$inst getMaster] isBlock] && [llength [$inst getITerms]] <= 8} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set front $next
  }
  set box [$bterm getBBox]
  set pin_low  [expr {min($pin_low, [$box xMin])}]
  set pin_high [expr {max($pin_high, [$box xMax])}]
}

set rsp_area 0
foreach inst $rsp_registers {
  set master [$inst getMaster]
  set rsp_area [expr {$rsp_area + [$master getWidth] * double([$master getHeight])}]
}
set rsp_rows [expr {int(ceil($rsp_area / $l2_fill / ($pin_high - $pin_low) / $row_height))}]
set region [odb::dbRegion_create $block l2_responses]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $pin_low [expr {$port_rows * $row_height}] \
  $pin_high [expr {($port_rows + $rsp_rows) * $row_height}]
set group [odb::dbGroup_create $region l2_responses]
foreach inst $rsp_registers {
  $group addInst $inst
}
puts [format "region l2_responses: %d registers, x %.3f to %.3f um, %d rows above %d for the port buffers" \
  [llength $rsp_registers] [microns $pin_low] [microns $pin_high] $rsp_rows $port_rows]

# The response buffer behind that register, whose entries keep their RTL
# names, stands just south of the spine's centre beside the crossbar, whose
# grant pops the buffer in the same cycle. Its region is twice as tall as it
# is wide. In a band twice as wide as tall, the entries' wires to the west
# lanes left 800 router violations in the 28 um at its west end. Its
# registers are spread at a fill of 0.35 against the L2 bands' 0.5, at
# which the crossbar's wires over it left 76 to 109 router violations in
# its lower half once the partitions grew to 122.256 um.
set buffer_fill 0.35
set buffer_registers {}
foreach inst [$block getInsts] {
  if {[string match {u_l2_link.entry*} [$inst getName]]} {
    lappend buffer_registers $inst
  }
}

set buffer_area 0
foreach inst $buffer_registers {
  set master [$inst getMaster]
  set buffer_area [expr {$buffer_area + [$master getWidth] * double([$master getHeight])}]
}
set buffer_side [expr {int(sqrt($buffer_area / $buffer_fill))}]
set spine_centre_x [expr {([[[$block findInst u_part0] getBBox] xMax] + [[[$block findInst u_part2] getBBox] xMin]) / 2}]
set spine_centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set region [odb::dbRegion_create $block l2_response_buffer]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$spine_centre_x - $buffer_side / 2}] [expr {$spine_centre_y - 2 * $buffer_side - $dbu}] \
  [expr {$spine_centre_x + $buffer_side / 2}] [expr {$spine_centre_y - $dbu}]
set group [odb::dbGroup_create $region l2_response_buffer]
foreach inst $buffer_registers {
  $group addInst $inst
}
puts [format "region l2_response_buffer: %d registers in %.1f x %.1f um below the spine's centre" \
  [llength $buffer_registers] [microns $buffer_side] [microns [expr {2 * $buffer_side}]]]

# ----------------------------------------------------------------------------
# Reset synchronizers
# ----------------------------------------------------------------------------
# The spine's synchronized reset reaches the partitions' inner edges and the
# whole spine, so its synchronizer stands at the centre of the spine, the
# same distance from every edge. The ready gates' shared bypass cell stands
# with it, at the channels' height, so that its wires to the gates leave
# through the channels. Left free, it stood in the south of the spine and
# its wires crossed the south partitions, over which no horizontal track is
# free (428 overflowed edges in the trial route).
set centre_x [expr {[$site getWidth] * ((([$west xMax] + [$east xMin]) / 2) / [$site getWidth])}]
set centre_y [expr {$row_height * ((([$die yMin] + [$die yMax]) / 2) / $row_height)}]
set region [odb::dbRegion_create $block clk_reset_sync]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {$centre_x - 2000}] [expr {$centre_y - 2 * $row_height}] \
  [expr {$centre_x + 2000}] [expr {$centre_y + 2 * $row_height}]
set group [odb::dbGroup_create $region clk_reset_sync]
foreach inst [$block getInsts] {
  if {[string match u_clk_reset_sync.* [$inst getName]]} {
    $group addInst $inst
  }
}
foreach inst $shared_bypass {
  $group addInst $inst
}
puts [format "region clk_reset_sync: %d cells at x %.3f um, y %.3f um" \
  [llength [$group getInsts]] [microns $centre_x] [microns $centre_y]]
