# ============================================================================
# grid.tcl : power grid
# ============================================================================

source flow/scripts/load.tcl
load_design scan

source $::env(GRID_SCRIPT)
pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage grid
