# ============================================================================
# lorgues_l1d_place.tcl : laypnr's own repair settings of the top
# ============================================================================

# The lanes and the L2 request paths have most of their period in wire.
# Setup repair at normal effort gives up on the worst of them and leaves the
# others short; closing the reachable ends and the higher effort spend the
# repair on all of them.
set_opt_config -close_reachable 1
set_effort high
