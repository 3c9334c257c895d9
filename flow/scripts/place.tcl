# ============================================================================
# place.tcl : global placement, scan stitching, repair, detailed placement
# ============================================================================

source flow/scripts/load.tcl
source flow/scripts/stitch.tcl
load_design grid
read_sdc $::env(SDC_FILE)

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(LAYERS)

# The router's own repair settings and the regions of this level, where it
# has any
foreach script [list $::env(PNR_SETTINGS) $::env(PLACE_SCRIPT)] {
  if {$script ne ""} {
    source $script
  }
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
set routability {}
if {$::env(PLACE_ROUTABILITY)} {
  set routability -routability_driven
}
global_placement -timing_driven {*}$routability -density $::env(PLACE_DENSITY)

# Room that a level keeps free for later changes, where it asks for any
if {$::env(ROOM_SCRIPT) ne ""} {
  source $::env(ROOM_SCRIPT)
}

stitch_scan_chains $::env(SCAN_CHAINS)

# ----------------------------------------------------------------------------
# Ports and repair
# ----------------------------------------------------------------------------
# Inputs under case analysis get no buffer from buffer_ports
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
foreach port {scan_en test_mode} {
  insert_buffer -net [get_name [get_nets -of_objects [get_ports $port]]] \
    -buffer_cell BUFx4_ASAP7_75t_R -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Setup repair moved a port buffer's critical load onto the port's own net
# (c_req_wdata[172] in run "part margin"), so the nets between the ports and
# their buffers are kept as they are from here on. The clock ports are left
# to the tree, and the supplies to the grid and later cells.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  $net setDoNotTouch 1
  lappend port_nets $net
}
puts "[llength $port_nets] port nets kept"

repair_design
repair_tie_fanout TIELOx1_ASAP7_75t_R/L
repair_tie_fanout TIEHIx1_ASAP7_75t_R/H

detailed_placement
estimate_parasitics -placement
repair_timing -setup

# Port buffers that repair placed by their loads, back at their ports
# (flow/scripts/port_buffers.tcl), where a level asks for it
if {$::env(PORT_BUFFER_REACH) ne ""} {
  source flow/scripts/port_buffers.tcl
  buffers_to_ports $::env(PORT_BUFFER_REACH)
  repair_design
}

detailed_placement
improve_placement
check_placement -verbose

report_worst_slack -max
report_tns

save_stage placed
