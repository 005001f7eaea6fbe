# =============================================================================
# drt.tcl : detailed routing and routed timing repair
# =============================================================================

set routed_input grt
source $::env(FLOW_DIR)/routed_session.tcl
source $::env(TOOLS_DIR)/layout/extraction.tcl

# =============================================================================
# Detailed route
# =============================================================================

detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] \
  -output_drc $build_dir/drt_violations.rpt -verbose 1

# =============================================================================
# Repair on extracted wires
# =============================================================================

# Port budgets on the routed tree
if {$reread_constraints} {
  extract_for_timing
  read_constraints_again
}

set hold_margin [hold_margin drt]
source $::env(TOOLS_DIR)/layout/drt.tcl

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
if {$reread_constraints} {
  extract_for_timing
  read_constraints_again
}
report_clock_skew
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1

write_db $build_dir/drt.odb
