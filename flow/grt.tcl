# =============================================================================
# grt.tcl : clock trunk layers, global routing and repair
# =============================================================================

set routed_input cts
source $::env(FLOW_DIR)/routed_session.tcl

# =============================================================================
# Global route and repair
# =============================================================================

global_route {*}$global_route_options -congestion_report_file $build_dir/congestion.rpt
estimate_parasitics -global_routing
read_constraints_again
report_tns
report_wns
report_worst_slack -min

repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin [hold_margin grt] -skip_pin_swap
detailed_placement
check_placement -verbose
global_route {*}$global_route_options -verbose -congestion_report_file $build_dir/congestion.rpt

estimate_parasitics -global_routing
read_constraints_again
report_clock_skew
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1

write_db $build_dir/grt.odb
write_guides $build_dir/grt.guide
