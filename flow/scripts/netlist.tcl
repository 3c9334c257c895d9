# ============================================================================
# netlist.tcl : Verilog netlist of the placed design
# ============================================================================

source flow/scripts/load.tcl
load_design placed

# Taps hold no logic
write_verilog -remove_cells $::env(TAP_CELL) $build/placed.v
