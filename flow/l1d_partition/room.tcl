# ============================================================================
# room.tcl : free sites beside the bank arbiters for the B0 cells
# ============================================================================

# The B0 stepping adds about 80 gates and 12 flip-flops to the four bank
# arbiters, as an ECO on the routed A0 layout. The arbiters' registers and
# grant logic sit together, so one box around all four is held at half
# density through a second global placement. The blockage is taken off
# again before detailed placement, which would treat it as a hard one and
# empty the box.
source flow/scripts/arbiter_room.tcl

set room_density 50
set room_half    5.0

set core [[ord::get_db_block] getCoreArea]
set dbu  [[ord::get_db_block] getDefUnits]
lassign [list 1e9 1e9 -1e9 -1e9] room_x0 room_y0 room_x1 room_y1
dict for {bank box} [arbiter_boxes $room_half] {
  lassign $box x0 y0 x1 y1
  set room_x0 [expr {max(min($room_x0, $x0), [$core xMin] / double($dbu))}]
  set room_y0 [expr {max(min($room_y0, $y0), [$core yMin] / double($dbu))}]
  set room_x1 [expr {min(max($room_x1, $x1), [$core xMax] / double($dbu))}]
  set room_y1 [expr {min(max($room_y1, $y1), [$core yMax] / double($dbu))}]
}

set room [create_blockage -region [list $room_x0 $room_y0 $room_x1 $room_y1] -max_density $room_density]
global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY)
odb::dbBlockage_destroy $room

lassign [free_site_area [list $room_x0 $room_y0 $room_x1 $room_y1]] area free
puts [format "arbiter room: x %.3f to %.3f um, y %.3f to %.3f um, %.1f of %.1f um2 free" \
  $room_x0 $room_x1 $room_y0 $room_y1 $free $area]
