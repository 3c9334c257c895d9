# ============================================================================
# l1d_partition_place.tcl : laypnr's own repair settings of the partition
# ============================================================================

# The inner edge's port paths have a quarter or 40% of the period. Setup
# repair at normal effort takes the worst of them for out of reach and
# stops a few ps short; closing the reachable ends and the higher effort
# give them about 10 ps in hand.
set_opt_config -close_reachable 1
set_effort high
