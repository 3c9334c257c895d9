# ============================================================================
# lorgues_l1d.shift.sdc : cluster top constraints, scan shift mode
# ============================================================================
# Times in ps, loads in fF

source /opt/signoff/sdc.tcl

set clk_period  10000
set hclk_period 10000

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
# Shift: every scan flop takes its scan input, and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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
# The functional budgets stay, well inside the shift period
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
# Chain 19 runs on hclk, the others on clk
set clk_chains    {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend clk_chains $chain
}
set scan_in_clk   [get_ports [lmap chain $clk_chains {string cat scan_in\[ $chain \]}]]
set scan_out_clk  [get_ports [lmap chain $clk_chains {string cat scan_out\[ $chain \]}]]
set scan_in_hclk  [get_ports {scan_in[19]}]
set scan_out_hclk [get_ports {scan_out[19]}]

set_input_delay  {*}$clk_edge  -max 370 $scan_in_clk
set_input_delay  {*}$clk_edge  -min 0   $scan_in_clk
set_output_delay {*}$clk_edge  -max 370 $scan_out_clk
set_output_delay {*}$clk_edge  -min 0   $scan_out_clk
set_input_delay  {*}$hclk_edge -max 1000 $scan_in_hclk
set_input_delay  {*}$hclk_edge -min 0    $scan_in_hclk
set_output_delay {*}$hclk_edge -max 1000 $scan_out_hclk
set_output_delay {*}$hclk_edge -min 0    $scan_out_hclk

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# rst_n and hresetn are held high during shift (integration notes, section
# 6). With test_mode at 1 each synchronizer passes its pin to every reset
# load, so these bounds and the hold exception reach every reset load; they
# stand because neither pin changes while the chains shift.
set_max_delay $clk_period  -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $hclk_period -ignore_clock_latency -from [get_ports hresetn]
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
