# ============================================================================
# lorgues_l1d_post_place.tcl : laypnr's own repair settings behind placement
# ============================================================================

# The misses left behind the tree lie on the partitions' core request
# inputs, whose budgets leave nothing for the top's port buffer and wire. At
# high effort the tree stage spent 20 minutes on them for 1 ps of worst
# slack, so the stages behind placement repair at normal effort.
set_effort normal

# The cures against switching neighbours buffered 35,761 nets into and over
# the partitions at global route (43,714 buffers), which no limit asks for
set_signoff_parts -noise_cures 0

# Resizing at global route took SLVT from 24.8% to 33.7% of the cells,
# above the specification's 25%, so the stages behind placement keep each
# cell's threshold voltage
set_opt_config -keep_sizing_vt 1
