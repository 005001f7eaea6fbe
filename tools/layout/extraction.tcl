# =============================================================================
# extraction.tcl : the layout tool's extraction rules
# =============================================================================

set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
