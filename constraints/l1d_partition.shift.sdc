# ============================================================================
# l1d_partition.shift.sdc : partition constraints, scan shift mode
# ============================================================================
# Times in ps, loads in fF

source /opt/signoff/sdc.tcl

set period 10000

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The data SRAM has a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift: every scan flop takes its scan input, and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set inputs  [all_inputs]
set outputs [all_outputs]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
set_load 10 $outputs

set edge [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# The chains pass through the top to its own scan ports, so the partition
# keeps 25% of the period and leaves the rest to the top
set_input_delay  {*}$edge -max 555 [get_ports scan_in]
set_input_delay  {*}$edge -min 0   [get_ports scan_in]
set_output_delay {*}$edge -max 555 [get_ports scan_out]
set_output_delay {*}$edge -min 0   [get_ports scan_out]

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------
# The functional budgets stay, well inside the shift period. The crossbar
# keeps its minimum delay ahead of the lanes in.
set core_in    [get_ports c_req_* -filter "direction == input"]
set core_ready [get_ports c_req_ready]
set core_rsp   [get_ports c_rsp_*]
set spine_in   [get_ports {rst_n sp_req_* lc_* rc_* ro_taken} -filter "direction == input"]
set spine_out  [get_ports {sp_req_* lc_* rc_* fc_*} -filter "direction == output"]
set lanes_out  [get_ports {ro_valid ro_dest ro_slot ro_sectors ro_data}]
set lanes_in   [get_ports {ri_*}]

set_input_delay  {*}$edge -max 395   $core_in
set_input_delay  {*}$edge -min -25   $core_in
set_output_delay {*}$edge -max 370   $core_ready
set_output_delay {*}$edge -min 0     $core_ready
set_output_delay {*}$edge -max 350   $core_rsp
set_output_delay {*}$edge -min 0     $core_rsp
set_input_delay  {*}$edge -max 444.7 $spine_in
set_input_delay  {*}$edge -min 0     $spine_in
set_output_delay {*}$edge -max 444.7 $spine_out
set_output_delay {*}$edge -min 0     $spine_out
set_output_delay {*}$edge -max 555   [get_ports {sp_req_valid sp_req_write}]
set_output_delay {*}$edge -max 555   $lanes_out
set_output_delay {*}$edge -min 0     $lanes_out
set_input_delay  {*}$edge -max 555   $lanes_in
set_input_delay  {*}$edge -min 20    $lanes_in
