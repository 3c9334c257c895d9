# ============================================================================
# stage_settings.tcl : laypnr's own settings behind placement
# ============================================================================

# Estimates follow the extraction rules that the final reports read. With
# the platform's wire values alone, the tree's latency read 250 ps at the
# tree and 150 ps once extracted, and setup 70 ps worse at global route.
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
