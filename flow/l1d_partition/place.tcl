# ============================================================================
# place.tcl : placement region and flavour of the lane registers
# ============================================================================

# ----------------------------------------------------------------------------
# Remote-out head registers
# ----------------------------------------------------------------------------
# The lanes out have a quarter of the period in the partition. The timing-
# driven placer leaves remote_out's head registers between their pins and
# the bank read data, so a region holds them beside the south SRAM row along
# the lanes out, six tenths full. Other cells stay out of a region, so a
# strip along the edge is left for the inverter and port buffer of each bit.
set block      [ord::get_db_block]
set dbu        [$block getDefUnits]
set port_strip 3.0
set density    0.6

set lane_low  1e9
set lane_high 0.0
foreach bterm [$block getBTerms] {
  if {[string match ro_* [$bterm getName]]} {
    set box [$bterm getBBox]
    set lane_low  [expr {min($lane_low, [$box yMin] / double($dbu))}]
    set lane_high [expr {max($lane_high, [$box yMax] / double($dbu))}]
  }
}

set sram_east 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram_east [expr {max($sram_east, [[$inst getBBox] xMax] / double($dbu) + 2.0)}]
  }
}

set heads {}
set area  0.0
foreach inst [$block getInsts] {
  if {[string match u_remote_out.ro_* [$inst getName]]} {
    lappend heads $inst
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
}

set east [expr {[[$block getDieArea] xMax] / double($dbu) - $port_strip}]
set west [expr {max($east - $area / $density / ($lane_high - $lane_low), $sram_east)}]
set east [expr {round($east / 0.054) * 0.054}]
set west [expr {round($west / 0.054) * 0.054}]

set region [odb::dbRegion_create $block lane_heads]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round($west * $dbu)}] [expr {round($lane_low * $dbu)}] \
  [expr {round($east * $dbu)}] [expr {round($lane_high * $dbu)}]
set group [odb::dbGroup_create $region lane_heads]
foreach inst $heads {
  $group addInst $inst
}
puts [format "region lane_heads: %d registers, x %.3f to %.3f um, y %.3f to %.3f um" \
  [llength $heads] $west $east $lane_low $lane_high]

# ----------------------------------------------------------------------------
# Lane registers, flavour
# ----------------------------------------------------------------------------
# Repair never resizes a scan flop, and the lanes' quarter of the period
# wants the SLVT twin at both ends: the heads for their clock-to-output
# (about 45 ps at SS, against 75 ps for the RVT flop), the fill stage's lane
# register for its setup (about 20 ps, against 35 ps).
set lane_registers $heads
foreach inst [$block getInsts] {
  if {[string match u_fill_stage.lane_* [$inst getName]]} {
    lappend lane_registers $inst
  }
}

set swapped 0
foreach inst $lane_registers {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} fast] && $fast ne $name} {
    $inst swapMaster [[ord::get_db] findMaster $fast]
    incr swapped
  }
}
puts "lane registers: $swapped take the SLVT flavour"
