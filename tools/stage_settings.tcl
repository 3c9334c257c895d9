# ============================================================================
# stage_settings.tcl : laypnr's own settings behind placement
# ============================================================================

# Estimates follow the extraction rules that the final reports read, in
# place of the platform's wire values
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
