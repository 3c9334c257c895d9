# ============================================================================
# route_repair.tcl : laypnr's own repair on the routed design
# ============================================================================

set extraction [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -exact]
set routing    [list -bottom_routing_layer $bottom -top_routing_layer $top]

# Routing moves the tree's arrivals from their estimates
repair_clock_tree -max_skew $::env(CTS_MAX_SKEW) -extract_args $extraction -route_args $routing

# Setup and hold at both corners on extracted wires, rerouted after each round,
# with a level's own options where it gives any
if {![info exists route_repair_args]} {
  set route_repair_args {}
}
repair_routed_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) \
  -extract_args $extraction -route_args $routing {*}$route_repair_args
