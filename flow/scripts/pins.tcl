# ============================================================================
# pins.tcl : pin slots along the die edges
# ============================================================================

# Ports of the block whose names match the patterns, buses in bit order
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  lsort -dictionary $names
}

# Pin slots between low and high along an edge: every other track of M4 and
# M6 on the west and east edges, of M5 and M7 on the south and north edges.
# A level whose straps reach an edge names them in pin_keepouts, a dict from
# layer to {offset pitch band clearance}, and slots keep clear of each band.
set pin_keepouts {}

proc edge_slots {side low high} {
  if {$side in {west east}} {
    set layers {M4 0.012 0.096 M6 0.020 0.128}
  } else {
    set layers {M5 0.012 0.096 M7 0.016 0.128}
  }
  set slots {}
  foreach {layer offset pitch} $layers {
    set first [expr {int(ceil(($low - $offset) / $pitch))}]
    for {set at [expr {$offset + $first * $pitch}]} {$at <= $high} {set at [expr {$at + $pitch}]} {
      if {![in_keepout $layer $at]} {
        lappend slots [list [format %.3f $at] $layer]
      }
    }
  }
  lsort -real -index 0 $slots
}

proc in_keepout {layer at} {
  if {![dict exists $::pin_keepouts $layer]} {
    return 0
  }
  lassign [dict get $::pin_keepouts $layer] offset pitch band clearance
  set half_width [expr {[dict get {M4 0.024 M5 0.024 M6 0.032 M7 0.032} $layer] / 2}]
  set into [expr {fmod($at - $offset + $pitch, $pitch)}]
  expr {$into > $pitch - $half_width - $clearance || $into < $band + $half_width + $clearance}
}

# Places the pins in order from start towards end along one edge, spread
# evenly over the slots, leaving out the stretches in skip {low high ..}
proc place_edge_pins {names side start end {skip {}}} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDefUnits]
  set low  [expr {min($start, $end)}]
  set high [expr {max($start, $end)}]
  set slots {}
  foreach slot [edge_slots $side $low $high] {
    set at [lindex $slot 0]
    set free 1
    foreach {skip_low skip_high} $skip {
      if {$at >= $skip_low && $at <= $skip_high} {
        set free 0
      }
    }
    if {$free} {
      lappend slots $slot
    }
  }
  if {$start > $end} {
    set slots [lreverse $slots]
  }
  set count [llength $names]
  set room  [llength $slots]
  if {$count > $room} {
    error "$count pins for $room slots on the $side edge between $low and $high"
  }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $slots [expr {int($i * double($room) / $count)}]] at layer
    place_edge_pin [lindex $names $i] $side $at $layer
  }
  puts [format "%4d pins on the %s edge from %.1f to %.1f um, %d slots" $count $side $start $end $room]
}

# One pin on an edge, at a height (west, east) or a place across (south, north)
proc place_edge_pin {name side at layer} {
  set die    [[ord::get_db_block] getDieArea]
  set dbu    [[ord::get_db_block] getDefUnits]
  set length 0.240
  set width  [dict get {M4 0.024 M5 0.024 M6 0.032 M7 0.032} $layer]
  switch $side {
    west  { set location [list [expr {[$die xMin] / double($dbu) + $length / 2}] $at] }
    east  { set location [list [expr {[$die xMax] / double($dbu) - $length / 2}] $at] }
    south { set location [list $at [expr {[$die yMin] / double($dbu) + $length / 2}]] }
    north { set location [list $at [expr {[$die yMax] / double($dbu) - $length / 2}]] }
  }
  if {$side in {west east}} {
    set size [list $length $width]
  } else {
    set size [list $width $length]
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size
}
