# =============================================================================
# extraction.tcl : the layout tool's extraction rules and timing extraction
# =============================================================================

set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

proc extract_for_timing {} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}
