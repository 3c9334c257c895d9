# ============================================================================
# l1d_partition_place.tcl : laypnr's own repair settings of the partition
# ============================================================================

# The inner edge's port paths have a quarter or 40% of the period. Setup
# repair at normal effort takes the worst of them for out of reach and
# stops a few ps short; closing the reachable ends and the higher effort
# give them about 10 ps in hand.
set_opt_config -close_reachable 1
set_effort high

# Leaves of the tree span at most 35 um. The SRAM clock pins join the
# nearest leaf after the tree is built, and a leaf of 54 um that took two of
# them reached 62 ps of slew at its far registers once routed.
set_cts_config -sink_clustering_max_diameter 35
