# ============================================================================
# cts.tcl : clock tree, post-tree repair and detailed placement
# ============================================================================

source flow/scripts/load.tcl
source flow/scripts/clock_leaves.tcl
load_design placed
read_sdc $::env(FLOW_SDC)

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(LAYERS)

# The platform's clock wire values are for M2 and M3, about three times the
# resistance of the M5 that the tree's long wires take
set_wire_rc -clock -layer $::env(CLOCK_LAYER)

# The router's own settings of this level, and those behind placement of
# every level and of this one
foreach script [list $::env(PNR_SETTINGS) $::env(PNR_STAGE_SETTINGS) $::env(PNR_POST_PLACE_SETTINGS)] {
  if {$script ne ""} {
    source $script
  }
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers that they talk to. Their clock pins leave the
# clock before the tree and join the register tree's leaves after it, on
# the leaf nets or, where a level asks for it, on buffers of their own.
set srams [detach_sram_clocks $::env(SRAMS)]

clock_tree_synthesis \
  -buf_list $::env(CTS_BUFFERS) \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW) \
  {*}$::env(CTS_ARGS)

if {$::env(SRAM_CLOCK_BUFFER) ne ""} {
  attach_sram_clocks_buffered $srams $::env(SRAM_CLOCK_BUFFER)
} else {
  attach_sram_clocks $srams $::env(CTS_ROOT_BUFFER)
}

# The port budgets count from the register nearest the mean arrival, which
# the constraints find once the tree has parasitics
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
report_clock_skew -digits 1

# ----------------------------------------------------------------------------
# Repair behind the tree
# ----------------------------------------------------------------------------
repair_design
detailed_placement
estimate_parasitics -placement

repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns

save_stage cts
