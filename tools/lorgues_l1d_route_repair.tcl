# ============================================================================
# lorgues_l1d_route_repair.tcl : laypnr's repair of the routed top
# ============================================================================

# The top's last misses were left as out of reach, and rounds that gained
# little were undone. Taking on every miss, and routing a round for any
# gain, took the flow's worst slack from -11.5 to -4.1 ps on the layout of
# run "top margin" (run "top reach").
set_opt_config -close_reachable 0
set route_repair_args {-all_gains -more_rounds}

source tools/route_repair.tcl
