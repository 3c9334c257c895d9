# ============================================================================
# l1d_partition_place.tcl : laypnr's own repair settings of the partition
# ============================================================================

# The inner edge's port paths have a quarter or 40% of the period. Setup
# repair at normal effort takes the worst of them for out of reach and
# stops a few ps short; closing the reachable ends and the higher effort
# give them about 10 ps in hand.
set_opt_config -close_reachable 1
set_effort high

# Leaves of the tree span at most 35 um, against 54 um for the slowest leaf
# of the first routed run. That alone does not hold the clock slew: the
# SRAM clock pins, 25 fF each, join the nearest leaf after the tree is
# built, and each leaf over the limit carries one or two of them.
set_cts_config -sink_clustering_max_diameter 35
