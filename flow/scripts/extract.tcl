# ============================================================================
# extract.tcl : parasitics of the routed database, for the threshold swaps
# ============================================================================

source flow/scripts/load.tcl
load_design routed
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/routed.spef
