# ============================================================================
# arbiter_room.tcl : free placement sites beside each bank arbiter
# ============================================================================

# Boxes reaching half um from the mean place of each bank arbiter's
# registers, as a dict from bank to {x0 y0 x1 y1} in um
proc arbiter_boxes {half} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![regexp {^g_bank\\?\[(\d+)\\?\]\.u_bank\.u_arbiter\.} [$inst getName] -> bank]} {
      continue
    }
    lassign [$inst getLocation] x y
    dict lappend boxes $bank [list $x $y]
  }
  if {[dict size $boxes] == 0} {
    error "no bank arbiter registers found"
  }
  set result {}
  dict for {bank points} $boxes {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set x [expr {$sum_x / [llength $points] / $dbu}]
    set y [expr {$sum_y / [llength $points] / $dbu}]
    dict set result $bank [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
  }
  return $result
}

# Area of a box inside the core, and the part of it that no cell but fill
# and decap takes, in um2
proc free_site_area {box} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  lassign $box x0 y0 x1 y1
  set core [$block getCoreArea]
  set x0 [expr {max($x0, [$core xMin] / double($dbu))}]
  set y0 [expr {max($y0, [$core yMin] / double($dbu))}]
  set x1 [expr {min($x1, [$core xMax] / double($dbu))}]
  set y1 [expr {min($y1, [$core yMax] / double($dbu))}]
  set used 0.0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP)} $name]} {
      continue
    }
    set cell [$inst getBBox]
    set dx [expr {min($x1, [$cell xMax] / double($dbu)) - max($x0, [$cell xMin] / double($dbu))}]
    set dy [expr {min($y1, [$cell yMax] / double($dbu)) - max($y0, [$cell yMin] / double($dbu))}]
    if {$dx > 0 && $dy > 0} {
      set used [expr {$used + $dx * $dy}]
    }
  }
  set area [expr {($x1 - $x0) * ($y1 - $y0)}]
  list $area [expr {$area - $used}]
}
