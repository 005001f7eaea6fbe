# =============================================================================
# eco.tcl : the layout tool's routed repair
# =============================================================================

proc repair_on_extraction {hold_margin} {
  repair_routed_timing -rounds 2 -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
    -repair_args {-skip_pin_swap} -hold_args {-skip_pin_swap}
}
