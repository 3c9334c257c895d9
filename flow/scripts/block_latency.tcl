# ============================================================================
# block_latency.tcl : mean clock latency of the final partition
# ============================================================================

source flow/scripts/load.tcl
load_design final
read_spef $::env(PARASITICS)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# The top drives the clock pin through a buffer, whose slew of about 25 ps
# at SS (run "top routed A") slows the partition's first tree cells
set_input_transition 25 [get_ports clk]

set latency [open $build/views/${design}_$::env(CORNER).latency w]
puts $latency [format "%.3f" [mean_clock_arrival clk]]
close $latency
