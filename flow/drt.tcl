# =============================================================================
# drt.tcl : detailed routing and routed timing repair
# =============================================================================

set build_dir $::env(BUILD_DIR)
source $::env(FLOW_DIR)/corners.tcl
source $::env(RULES_DIR)/padding.tcl
source $::env(RULES_DIR)/layers.tcl
read_db $build_dir/grt.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_placement_padding -masters $padding_masters -left $padding_sites -right $padding_sites

source $::env(FLOW_DIR)/clock_trunks.tcl
set_net_routing -layers [join $trunk_layers -] [get_nets [clock_trunks]]

# =============================================================================
# Detailed route
# =============================================================================

detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] \
  -output_drc $build_dir/drt_violations.rpt -verbose 1

# =============================================================================
# Repair on extracted wires
# =============================================================================

set extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
repair_routed_timing -hold_margin 8 -extract_args $extract_args -repair_args {-skip_pin_swap} \
  -hold_args {-skip_pin_swap}

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_clock_skew
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1

write_db $build_dir/drt.odb
