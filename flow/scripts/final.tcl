# ============================================================================
# final.tcl : final database, DEF, netlist and extracted parasitics
# ============================================================================

source flow/scripts/load.tcl
load_design $::env(FINAL_SOURCE)

# The database and DEF are written ahead of extraction, which drops the
# router's patches
write_db  $build/final.odb
write_def $build/final.def

# Taps and fill hold no logic
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $build/final.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/final.spef
