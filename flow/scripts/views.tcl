# ============================================================================
# views.tcl : abstract and timing view of the final partition, one corner
# ============================================================================

source flow/scripts/load.tcl
load_design final
read_spef $::env(PARASITICS)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

set corner $::env(CORNER)
set views  $build/views
file mkdir $views

write_timing_model -library_name ${design}_${corner} $views/${design}_${corner}.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
