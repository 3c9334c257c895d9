# ============================================================================
# place.tcl : placement regions and flavour of the lane registers
# ============================================================================

# ----------------------------------------------------------------------------
# Lane registers beside their pins
# ----------------------------------------------------------------------------
# The lanes have a quarter of the period in each partition. The timing-
# driven placer leaves the lane registers between their pins and the logic
# that they talk to: remote_out's heads toward the bank read data, the fill
# stage's lane register toward the fill slots. A region for each holds them
# along their pins, six tenths full. Other cells stay out of a region, so a
# strip is left between it and the edge for the port cells of each bit.
set block   [ord::get_db_block]
set dbu     [$block getDefUnits]
set density 0.6
set halo    2.0

# Count and span in y of the pins that match port_pattern
proc pin_span {port_pattern} {
  global block dbu
  set count 0
  set low   1e9
  set high  0.0
  foreach bterm [$block getBTerms] {
    if {[string match $port_pattern [$bterm getName]]} {
      set box [$bterm getBBox]
      set low  [expr {min($low, [$box yMin] / double($dbu))}]
      set high [expr {max($high, [$box yMax] / double($dbu))}]
      incr count
    }
  }
  list $count $low $high
}

# Makes an exclusive region along the pins that match port_pattern, with
# strip um left for port cells, for the instances that match inst_pattern,
# and returns the instances
proc lane_region {name port_pattern inst_pattern strip} {
  global block dbu density halo
  lassign [pin_span $port_pattern] count low high

  # SRAMs beside the pins, not those that the span reaches by a halo or less
  set sram_east 0.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set overlap [expr {(min($high * $dbu, [$box yMax]) - max($low * $dbu, [$box yMin])) / double($dbu)}]
    if {$overlap > $halo} {
      set sram_east [expr {max($sram_east, [$box xMax] / double($dbu) + $halo)}]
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

  set east [expr {[[$block getDieArea] xMax] / double($dbu) - $strip}]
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
  puts [format "region %s: %d registers, x %.3f to %.3f um, y %.3f to %.3f um, %.0f%% full" \
    $name [llength $members] $west $east $low $high \
    [expr {100.0 * $area / ($east - $west) / ($high - $low)}]]
  return $members
}

# The heads' strip holds an inverter and a port buffer a bit. The lane
# register's inputs also take the hold buffers that their minimum delay
# asks for, so their strip is sized for three buffers a bit at the region's
# density: a strip of 3 um pushed them west of the region, where the wire
# back to the register cost their setup.
set buffer      [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set buffer_area [expr {[$buffer getWidth] * double([$buffer getHeight]) / $dbu / $dbu}]
lassign [pin_span ri_*] ri_pins ri_low ri_high
set ri_strip [expr {3 * $ri_pins * $buffer_area / $density / ($ri_high - $ri_low)}]

set lane_registers [concat \
  [lane_region lane_heads ro_* u_remote_out.ro_* 3.0] \
  [lane_region lane_inputs ri_* u_fill_stage.lane_* $ri_strip]]

# ----------------------------------------------------------------------------
# Lane registers, flavour
# ----------------------------------------------------------------------------
# Repair never resizes a scan flop, and the lanes' quarter of the period
# wants the SLVT twin at both ends: the heads for their clock-to-output
# (about 45 ps at SS, against 75 ps for the RVT flop), the fill stage's lane
# register for its setup (about 20 ps, against 35 ps).
set swapped 0
foreach inst $lane_registers {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} fast] && $fast ne $name} {
    $inst swapMaster [[ord::get_db] findMaster $fast]
    incr swapped
  }
}
puts "lane registers: $swapped take the SLVT flavour"
