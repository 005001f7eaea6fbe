# =============================================================================
# routed_session.tcl : database, constraints and routing settings shared by
# the stages from global routing on; routed_input names the database to open
# =============================================================================

set build_dir $::env(BUILD_DIR)
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/settings.tcl
source $::env(RULES_DIR)/padding.tcl
source $::env(RULES_DIR)/layers.tcl
read_db $build_dir/$routed_input.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_placement_padding -masters $padding_masters -left $padding_sites -right $padding_sites

# Clock trunks on M6 and M7 only
source $::env(FLOW_DIR)/clock_trunks.tcl
set trunks [clock_trunks]
puts "clock trunks: [llength $trunks] nets"
source $::env(TOOLS_DIR)/layout/routing.tcl
