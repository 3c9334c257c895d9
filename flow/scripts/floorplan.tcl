# ============================================================================
# floorplan.tcl : outline, rows, macros, pins and taps
# ============================================================================

source flow/scripts/load.tcl
load_design
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Standard-cell and macro area of the netlist, in um2
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "synthesized cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# Die, rows, tracks, macros, pins and blockages of this level
source $::env(FLOORPLAN_SCRIPT)

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master  $::env(TAP_CELL) \
  -halo_width_x 2 -halo_width_y 2

save_stage floorplan
