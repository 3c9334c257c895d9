# ============================================================================
# macros.tcl : macro pins brought onto the routing tracks
# ============================================================================

# Moves a macro so that its clock pin, and with it every signal pin, lies on
# an M4 track in y and on an M5 track in x
proc snap_macro_pins {name} {
  set inst  [[ord::get_db_block] findInst $name]
  set dbu   [[ord::get_db_block] getDefUnits]
  set iterm [$inst findITerm clk]
  set box   [$iterm getBBox]
  set x_pin [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y_pin [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set dx [expr {0.012 + 0.048 * floor(($x_pin - 0.012) / 0.048 + 0.5) - $x_pin}]
  set dy [expr {0.012 + 0.048 * floor(($y_pin - 0.012) / 0.048) - $y_pin}]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + round($dx * $dbu)}] [expr {$y + round($dy * $dbu)}]
}
