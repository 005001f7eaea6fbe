# =============================================================================
# drt.tcl : the layout tool's repair on extracted wires
# =============================================================================

set extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
repair_routed_timing -hold_margin $hold_margin -extract_args $extract_args -repair_args {-skip_pin_swap} \
  -hold_args {-skip_pin_swap}
