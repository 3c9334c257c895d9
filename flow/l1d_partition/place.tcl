# ============================================================================
# place.tcl : placement region and flavour of the lane registers
# ============================================================================

# ----------------------------------------------------------------------------
# Lane registers beside their pins
# ----------------------------------------------------------------------------
# The lanes have a quarter of the period in the partition. The timing-driven
# placer leaves the lane registers between their pins and the logic that
# they talk to: remote_out's heads toward the bank read data, the fill
# stage's lane register toward the fill slots. A region for each holds them
# beside the SRAM rows along their lanes, six tenths full. Other cells stay
# out of a region, so a strip along the edge is left for the port buffer,
# inverter and hold buffers of each bit.
set block      [ord::get_db_block]
set dbu        [$block getDefUnits]
set port_strip 3.0
set density    0.6

set sram_east 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram_east [expr {max($sram_east, [[$inst getBBox] xMax] / double($dbu) + 2.0)}]
  }
}

# Makes an exclusive region along the pins that match port_pattern for the
# instances that match inst_pattern, and returns the instances
proc lane_region {name port_pattern inst_pattern} {
  global block dbu port_strip density sram_east
  set low  1e9
  set high 0.0
  foreach bterm [$block getBTerms] {
    if {[string match $port_pattern [$bterm getName]]} {
      set box [$bterm getBBox]
      set low  [expr {min($low, [$box yMin] / double($dbu))}]
      set high [expr {max($high, [$box yMax] / double($dbu))}]
    }
  }

  set members {}
  set area    0.0
  foreach inst [$block getInsts] {
    if {[string match $inst_pattern [$inst getName]]} {
      lappend members $inst
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    }
  }
  if {[llength $members] == 0} {
    error "region $name: no instance matches $inst_pattern"
  }

  set east [expr {[[$block getDieArea] xMax] / double($dbu) - $port_strip}]
  set west [expr {max($east - $area / $density / ($high - $low), $sram_east)}]
  set east [expr {round($east / 0.054) * 0.054}]
  set west [expr {round($west / 0.054) * 0.054}]

  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($west * $dbu)}] [expr {round($low * $dbu)}] \
    [expr {round($east * $dbu)}] [expr {round($high * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "region %s: %d registers, x %.3f to %.3f um, y %.3f to %.3f um" \
    $name [llength $members] $west $east $low $high]
  return $members
}

set heads [lane_region lane_heads ro_* u_remote_out.ro_*]
lane_region lane_inputs ri_* u_fill_stage.lane_*

# ----------------------------------------------------------------------------
# Remote-out head registers, flavour
# ----------------------------------------------------------------------------
# Their clock-to-output counts against the lanes' quarter of the period, and
# repair never resizes a scan flop, so the heads take the SLVT twin here:
# about 45 ps from clock to QN at SS, against 75 ps for the RVT flop.
set swapped 0
foreach inst $heads {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} fast] && $fast ne $name} {
    $inst swapMaster [[ord::get_db] findMaster $fast]
    incr swapped
  }
}
puts "lane_heads: $swapped registers take the SLVT flavour"
