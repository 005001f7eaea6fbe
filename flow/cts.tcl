# =============================================================================
# cts.tcl : clock trees, post-tree setup and hold repair
# =============================================================================

set build_dir $::env(BUILD_DIR)
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/settings.tcl
source $::env(RULES_DIR)/padding.tcl
source $::env(RULES_DIR)/layers.tcl
read_db $build_dir/legalize.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]

# The kit's clock wire value is about M1's; trunks run on M6 and M7 and
# leaves mostly on M3 to M5.
set_wire_rc -clock -layer M5
set_placement_padding -masters $padding_masters -left $padding_sites -right $padding_sites

# =============================================================================
# Clock gates
# =============================================================================

# The byte queue's clock gates sit far ahead of the registers that start
# their enable paths, so those paths have the least time of any. The SLVT
# gate takes the enable about 25 ps later at SS than the RVT one that the
# RTL names.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster [[ord::get_db] findMaster ICGx1_ASAP7_75t_SL]
  }
}

# =============================================================================
# Trees
# =============================================================================

source $::env(TOOLS_DIR)/layout/cts.tcl

# Port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_constraints_again
report_clock_skew
report_tns
report_wns
report_worst_slack -min

# =============================================================================
# Repair
# =============================================================================

repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin [hold_margin cts] -skip_pin_swap
detailed_placement
check_placement -verbose

estimate_parasitics -placement
read_constraints_again
report_clock_skew
report_tns
report_wns
report_worst_slack -min

write_db $build_dir/cts.odb
write_def $build_dir/cts.def

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1
