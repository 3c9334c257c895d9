# ============================================================================
# synth.tcl : synthesis of one level at the slow corner
# ============================================================================

set top       $::env(DESIGN)
set out_dir   $::env(BUILD_DIR)
set report    $out_dir/reports
file mkdir $report

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The first file gives the units (ps, fF); macro views come last
read_liberty -dont_use $::env(DONT_USE) {*}$::env(LIB_FILES)
read_liberty {*}$::env(MACRO_LIB_FILES)
read_lef {*}$::env(LEF_FILES)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set rtl_options {}
foreach box $::env(BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl -top $top {*}$rtl_options {*}$::env(RTL_FILES)

set_reset_inputs $::env(RESET_INPUTS)

# Registers pair by name with the RTL for the sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design $top

# Clock gates stay as instantiated, also where their enable is constant
set_dont_touch [get_cells -quiet *u_icg]

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SDC_FILE)

# Port budgets count from the registers' mean clock arrival, not from the
# clock source, so the tree's depth must not be charged to port paths
set_clock_latency 0 [all_clocks]

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# The stages of the build guide the equivalence check and leave the netlist
# as it is
file delete -force $out_dir/stages
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

write_netlist $out_dir/synth.v

report_results                 > $report/synth_results.rpt
report_cell_usage -flat        > $report/synth_cells.rpt
report_estimate -path_count 4  > $report/synth_estimate.rpt
report_checks -path_count 20   > $report/synth_paths.rpt
report_results
