# ============================================================================
# handoff.tcl : hand-off views of a final level, one corner
# ============================================================================

source flow/scripts/load.tcl
load_design final
read_spef $::env(PARASITICS)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

set corner $::env(CORNER)
set views  $::env(VIEWS_DIR)
file mkdir $views

write_timing_model -library_name ${design}_${corner} $views/${design}_${corner}.lib

# Abstract and physical netlist, once
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog -include_pwr_gnd $views/$design.pg.v
}
