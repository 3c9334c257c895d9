# ============================================================================
# groute.tcl : global route, antennas and repair on routed parasitics
# ============================================================================

source flow/scripts/load.tcl
load_design cts

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(LAYERS)
# The router's own settings of this level, and those behind placement of
# every level and of this one
foreach script [list $::env(PNR_SETTINGS) $::env(PNR_STAGE_SETTINGS) $::env(PNR_POST_PLACE_SETTINGS)] {
  if {$script ne ""} {
    source $script
  }
}

# The constraints find the register nearest the mean arrival on the tree's
# parasitics
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Overflow stops the stage
set report $build/reports/groute
global_route -congestion_report_file ${report}_congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
set antennas [check_antennas -report_file ${report}_antenna.rpt]
if {$antennas > 0 && $::env(DIODE_CELL) ne ""} {
  repair_antennas $::env(DIODE_CELL) -ratio_margin 10
  check_antennas -report_file ${report}_antenna.rpt
}

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
if {$::env(PORT_BUFFER_REACH) ne ""} {
  source flow/scripts/port_buffers.tcl
  buffers_to_ports $::env(PORT_BUFFER_REACH)
}
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file ${report}_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew -digits 1

save_stage groute
