# ============================================================================
# port_buffers.tcl : port buffers brought back to their ports
# ============================================================================

# The nets between the ports and their buffers are kept as they are once
# the ports are buffered, but setup repair can still put a new buffer in
# the place of a port's buffer and place it by its loads. In run "link
# reset" the buffers of ten ports of the top stood 51 to 334 um from their
# ports, and the kept net of scan_in[10], 334 um long on the port's driving
# cell, broke the slew limit by 94%. Each port buffer further than reach um
# from its port is moved to the port, within the core, for the next
# detailed placement to legalize; the buffer then drives the long wire,
# which repair can mend.
proc buffers_to_ports {reach} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set core  [$block getCoreArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || ![$net isDoNotTouch]} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      continue
    }
    set iterm [lindex $iterms 0]
    set inst  [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} {
      continue
    }
    lassign [$bterm getFirstPinLocation] found px py
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance <= $reach * $dbu} {
      continue
    }
    set cx [expr {min(max($px, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set cy [expr {min(max($py, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $cx $cy
    puts [format "%s: %s moved %.1f um back to the port" [$bterm getName] [$inst getName] \
      [expr {$distance / double($dbu)}]]
    incr moved
  }
  puts "$moved port buffers moved back to their ports"
}
