# ============================================================================
# floorplan.tcl : cluster outline, partitions, tag SRAMs and pins
# ============================================================================

source flow/scripts/pins.tcl
source flow/scripts/macros.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Two columns of partitions either side of the spine, each column's pair
# apart by the channel, and a strip on the west and east edges for the core
# ports' buffers. Flipped partitions stand with their top edge at 0.168 um
# modulo 0.192, so that their M4 and M6 pins stay on the tracks; the others
# stand at a multiple of 0.192.
set partition [[ord::get_db] findMaster l1d_partition]
set part_width  [expr {[$partition getWidth] / double($dbu)}]
set part_height [expr {[$partition getHeight] / double($dbu)}]
set spine   $::env(SPINE)
set channel $::env(CHANNEL)
set strip   $::env(EDGE_STRIP)

proc snap_up {value grid {offset 0.0}} {
  expr {$offset + $grid * ceil(($value - $offset) / $grid - 1e-9)}
}

# The global router counts tracks in gcells of 0.57 um from the die origin.
# A gcell that lies wholly over a partition has no horizontal track left, so
# pins inside it are reached only from M7 over the partition, down through
# the obstruction. Each column therefore stands, within one gcell of its
# least place, where the gcells holding its pins on both edges reach
# furthest outside the partition.
set gcell     0.57
set pin_depth 0.0
foreach mterm [$partition getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box xMin] == 0} {
        set pin_depth [expr {max($pin_depth, [$box xMax] / double($dbu))}]
      }
    }
  }
}

proc gcell_room {x width gcell depth} {
  set left_cell  [expr {$gcell * floor(($x + $depth / 2) / $gcell)}]
  set right_cell [expr {$gcell * floor(($x + $width - $depth / 2) / $gcell)}]
  expr {min($x - $left_cell, $right_cell + $gcell - $x - $width)}
}

proc column_x {least width gcell depth} {
  set best_x    [snap_up $least 0.054]
  set best_room -1.0
  for {set step 0} {$step * 0.054 <= $gcell} {incr step} {
    set x    [expr {[snap_up $least 0.054] + $step * 0.054}]
    set room [gcell_room $x $width $gcell $depth]
    if {$room > $best_room + 1e-6} {
      set best_x    $x
      set best_room $room
    }
  }
  return $best_x
}

set south_y [expr {[snap_up $part_height 0.192 0.168] - $part_height}]
set north_y [snap_up [expr {$south_y + $part_height + $channel}] 0.192]
set height  [snap_up [expr {$north_y + $part_height}] 0.270]
set west_x  [column_x $strip $part_width $gcell $pin_depth]
set spine_x [expr {$west_x + $part_width}]
set east_x  [column_x [expr {$spine_x + $spine}] $part_width $gcell $pin_depth]
foreach column {west east} x [list $west_x $east_x] {
  puts [format "%s column at x %.3f um, pin gcells %.3f um outside the partitions" $column $x \
    [gcell_room $x $part_width $gcell $pin_depth]]
}
set width   [snap_up [expr {$east_x + $part_width + $strip}] 0.054]
puts [format "die %.3f x %.3f um, spine %.3f um, channel %.3f um" $width $height \
  [expr {$east_x - $spine_x}] [expr {$north_y - $south_y - $part_height}]]

initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list 0 0 $width $height] -site asap7sc7p5t
source flow/scripts/tracks.tcl

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# The mirrored copies bring every partition's lanes next to the die's
# horizontal centre line and its inner edge to the spine
foreach {name x y orient} [list \
    u_part0 $west_x $north_y R0 \
    u_part1 $west_x $south_y MX \
    u_part2 $east_x $north_y MY \
    u_part3 $east_x $south_y R180] {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

# ----------------------------------------------------------------------------
# Tag SRAMs
# ----------------------------------------------------------------------------
# Each replica's two SRAMs stand one above the other in the third of the
# spine beside its core's partition, cores 0 and 2 north, 1 and 3 south,
# west replicas against the west partition and east ones against the east.
# The pins face the spine's middle, where the compares sit.
set sram_master [[ord::get_db] findMaster fakeram7_64x256]
set sram_width  [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set sram_gap    4.0
set column      [expr {2 * $sram_height + $sram_gap}]
set third       [expr {$height / 3}]
set halo        2.0

foreach {core column_x north} [list \
    0 [expr {$spine_x + $halo}] 1 \
    1 [expr {$spine_x + $halo}] 0 \
    2 [expr {$east_x - $halo - $sram_width}] 1 \
    3 [expr {$east_x - $halo - $sram_width}] 0] {
  set west [expr {$core < 2}]
  if {$north} {
    set base   [expr {2 * $third + ($third - $column) / 2}]
    set orient [expr {$west ? "MY" : "R0"}]
  } else {
    set base   [expr {($third - $column) / 2}]
    set orient [expr {$west ? "R180" : "MX"}]
  }
  set column_x [snap_up $column_x 0.048]
  foreach half {a b} offset [list 0 [expr {$sram_height + $sram_gap}]] {
    set name "u_spine.g_core\[$core\].u_tag_replica.u_sram_$half.u_macro"
    place_macro -macro_name $name -location [list $column_x [snap_up [expr {$base + $offset}] 0.048]] \
      -orientation $orient
    snap_macro_pins $name
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ----------------------------------------------------------------------------
# Core ports
# ----------------------------------------------------------------------------
# Each core port stands on the die edge level with the pin of its own
# partition that has the same name less the core number (c0_req_addr and
# u_part0/c_req_addr), on that pin's layer, also where logic lies between
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^c([0-3])(_.*)$} $name -> core rest]} {
    continue
  }
  set iterm [[$block findInst u_part$core] findITerm c$rest]
  if {$iterm eq "NULL"} {
    error "core port $name has no pin c$rest on u_part$core"
  }
  set box   [$iterm getBBox]
  set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
  set at    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  place_edge_pin $name [expr {$core < 2 ? "west" : "east"}] $at $layer
}

# ----------------------------------------------------------------------------
# L2, AHB, clocks and test ports
# ----------------------------------------------------------------------------
# L2 on the south edge and AHB on the north edge, across the spine; clk and
# the test ports at the south centre, hclk at the north centre
set middle [expr {$width / 2}]
set left   [expr {$spine_x + 2}]
set right  [expr {$east_x - 2}]

set clock_x [expr {0.012 + 0.096 * round(($middle - 0.012) / 0.096)}]
place_edge_pin clk  south $clock_x M5
place_edge_pin hclk north $clock_x M5
set centre [list [expr {$clock_x - 1}] [expr {$clock_x + 1}]]

set test_pins [ports_matching {rst_n scan_en test_mode scan_in* scan_out*}]
place_edge_pins $test_pins south [expr {$middle - 1.5}] [expr {$middle - 12}]
place_edge_pins [ports_matching {l2_req_*}] south $left [expr {$middle - 13}]
place_edge_pins [ports_matching {l2_rsp_* l2_link_reset}] south [expr {$middle + 1.5}] $right
place_edge_pins [ports_matching {hresetn ahb_*}] north $left $right $centre
