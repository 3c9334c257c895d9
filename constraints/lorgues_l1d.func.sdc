# ============================================================================
# lorgues_l1d.func.sdc : cluster top constraints, functional mode
# ============================================================================
# Times in ps, loads in fF

source /opt/signoff/sdc.tcl

set clk_period  740.7
set hclk_period 2500

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 22 [get_clocks {clk hclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk hclk}]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The tag SRAM has a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan enable and test mode are held low in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set clk_edge  [at_mean_arrival clk]
set hclk_edge [at_mean_arrival hclk]

# ----------------------------------------------------------------------------
# Core ports
# ----------------------------------------------------------------------------
set core_in    [get_ports c*_req_* -filter "direction == input"]
set core_ready [get_ports c*_req_ready]
set core_rsp   [get_ports c*_rsp_*]

set_input_delay  {*}$clk_edge -max 330 $core_in
set_input_delay  {*}$clk_edge -min 0   $core_in
set_output_delay {*}$clk_edge -max 330 $core_ready
set_output_delay {*}$clk_edge -min 0   $core_ready
set_output_delay {*}$clk_edge -max 300 $core_rsp
set_output_delay {*}$clk_edge -min 0   $core_rsp

# ----------------------------------------------------------------------------
# L2 link
# ----------------------------------------------------------------------------
set l2_in  [get_ports l2_* -filter "direction == input"]
set l2_out [get_ports l2_* -filter "direction == output"]

set_input_delay  {*}$clk_edge -max 370 $l2_in
set_input_delay  {*}$clk_edge -min 0   $l2_in
set_output_delay {*}$clk_edge -max 370 $l2_out
set_output_delay {*}$clk_edge -min 0   $l2_out

# ----------------------------------------------------------------------------
# AHB-Lite, on hclk
# ----------------------------------------------------------------------------
set ahb_in  [get_ports ahb_* -filter "direction == input"]
set ahb_out [get_ports ahb_* -filter "direction == output"]

set_input_delay  {*}$hclk_edge -max 1000 $ahb_in
set_input_delay  {*}$hclk_edge -min 0    $ahb_in
set_output_delay {*}$hclk_edge -max 1000 $ahb_out
set_output_delay {*}$hclk_edge -min 0    $ahb_out

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# Chain 19 runs on hclk, the others on clk. Scan data moves only in shift
# mode, so here the ports keep a nominal tenth of their clock's period, which
# leaves the chains through the partitions timed but not bound by the pads.
set clk_chains    {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend clk_chains $chain
}
set scan_in_clk   [get_ports [lmap chain $clk_chains {string cat scan_in\[ $chain \]}]]
set scan_out_clk  [get_ports [lmap chain $clk_chains {string cat scan_out\[ $chain \]}]]
set scan_in_hclk  [get_ports {scan_in[19]}]
set scan_out_hclk [get_ports {scan_out[19]}]

set_input_delay  {*}$clk_edge  -max 74  $scan_in_clk
set_input_delay  {*}$clk_edge  -min 0   $scan_in_clk
set_output_delay {*}$clk_edge  -max 74  $scan_out_clk
set_output_delay {*}$clk_edge  -min 0   $scan_out_clk
set_input_delay  {*}$hclk_edge -max 250 $scan_in_hclk
set_input_delay  {*}$hclk_edge -min 0   $scan_in_hclk
set_output_delay {*}$hclk_edge -max 250 $scan_out_hclk
set_output_delay {*}$hclk_edge -min 0   $scan_out_hclk

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# rst_n and hresetn assert asynchronously and are released through
# two-stage reset synchronizers: rst_n through the spine's, one beside each
# core ready port and one beside the L2 link's ports, hresetn through its
# own. Only the synchronizers see them, so the bound is one period of their
# clock and no hold check applies. The bound names the synchronizers, the
# pins' only loads while test_mode is low. The paths from rst_n through the
# synchronizers' asynchronous clear to cK_req_ready, l2_link_reset,
# l2_req_valid and l2_rsp_credit act only at the assertion of the reset,
# which is asynchronous, and have no bound; the release reaches those ports
# from the synchronizers' second stage, a clk register timed against the
# port's output delay.
set clk_reset_sync  [get_cells {u_clk_reset_sync.stage* u_core*_reset_sync.stage* u_link_reset_sync.stage*}]
set hclk_reset_sync [get_cells u_hclk_reset_sync.stage*]
set_max_delay $clk_period  -ignore_clock_latency -from [get_ports rst_n]   -to $clk_reset_sync
set_false_path -hold -from [get_ports rst_n]
set_max_delay $hclk_period -ignore_clock_latency -from [get_ports hresetn] -to $hclk_reset_sync
set_false_path -hold -from [get_ports hresetn]

# ----------------------------------------------------------------------------
# Crossings between clk and hclk
# ----------------------------------------------------------------------------
# The configuration change request enters clk through a two-flop synchronizer
set request_sync [get_pins u_ahb_cfg.u_request_sync.stage1*/D]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to $request_sync
set_false_path -hold -from [get_clocks hclk] -to $request_sync

# Way disables and sharing stay still from the request until its acknowledge,
# and clk captures them only after the synchronized request has risen
set captured [get_pins {u_ahb_cfg.cfg_way_disable*/D u_ahb_cfg.cfg_sharing*/D}]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to $captured
set_false_path -hold -from [get_clocks hclk] -to $captured

# The acknowledge and the fetch request after a clk reset enter hclk through
# two-flop synchronizers
set hclk_sync [get_pins {u_ahb_cfg.u_acknowledge_sync.stage1*/D u_ahb_cfg.u_need_sync.stage1*/D}]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to $hclk_sync
set_false_path -hold -from [get_clocks clk] -to $hclk_sync
