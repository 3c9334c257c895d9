# ============================================================================
# route.tcl : detailed route, repair, fill and supply connections
# ============================================================================

source flow/scripts/load.tcl
load_design groute

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(LAYERS)
foreach script [list $::env(PNR_SETTINGS) $::env(PNR_STAGE_SETTINGS) $::env(PNR_POST_PLACE_SETTINGS)] {
  if {$script ne ""} {
    source $script
  }
}

# The constraints find the register nearest the mean arrival on the global
# routes' parasitics
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
lassign [split $::env(LAYERS) -] bottom top
set report $build/reports/route
detailed_route -output_drc ${report}_drc.rpt \
  -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

# ----------------------------------------------------------------------------
# Repair on extracted parasitics
# ----------------------------------------------------------------------------
# The routed tree and wires differ from their estimates, so the router's own
# repair evens out the tree and repairs setup and hold once more
if {$::env(PNR_ROUTE_REPAIR) ne ""} {
  source $::env(PNR_ROUTE_REPAIR)
}

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Fill must leave the wires clean
detailed_route -check_only -output_drc ${report}_drc_filled.rpt \
  -bottom_routing_layer $bottom -top_routing_layer $top

save_stage routed
