# =============================================================================
# grt.tcl : clock trunk layers, global routing and repair
# =============================================================================

set build_dir $::env(BUILD_DIR)
source $::env(FLOW_DIR)/corners.tcl
source $::env(RULES_DIR)/padding.tcl
source $::env(RULES_DIR)/layers.tcl
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_placement_padding -masters $padding_masters -left $padding_sites -right $padding_sites

# =============================================================================
# Clock trunks
# =============================================================================

source $::env(FLOW_DIR)/clock_trunks.tcl
set trunks [clock_trunks]
puts "clock trunks: [llength $trunks] nets"
set_net_routing -layers [join $trunk_layers -] [get_nets $trunks]

# =============================================================================
# Global route and repair
# =============================================================================

global_route -keep_to_tracks -congestion_report_file $build_dir/congestion.rpt
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min

repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 12 -skip_pin_swap
detailed_placement
check_placement -verbose
global_route -keep_to_tracks -verbose -congestion_report_file $build_dir/congestion.rpt

estimate_parasitics -global_routing
report_clock_skew
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1

write_db $build_dir/grt.odb
write_guides $build_dir/grt.guide
