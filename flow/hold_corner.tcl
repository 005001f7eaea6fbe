# =============================================================================
# hold_corner.tcl : a stage's hold repair with one corner alone
# =============================================================================

# HOLD_STAGE names the stage, whose database STAGE_hold.odb this session
# repairs in place, and HOLD_CORNER the corner whose views alone are loaded
# (corners.tcl). Sign-off times one corner a session, so the port budgets
# then count from the register that it chooses at this corner.
set stage $::env(HOLD_STAGE)
if {$stage eq "cts"} {
  set build_dir $::env(BUILD_DIR)
  source $::env(FLOW_DIR)/corners.tcl
  source $::env(FLOW_DIR)/settings.tcl
  source $::env(RULES_DIR)/padding.tcl
  source $::env(RULES_DIR)/layers.tcl
  read_db $build_dir/cts_hold.odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
  set_wire_rc -clock -layer M5
  set_placement_padding -masters $padding_masters -left $padding_sites -right $padding_sites
} else {
  set routed_input ${stage}_hold
  source $::env(FLOW_DIR)/routed_session.tcl
  source $::env(TOOLS_DIR)/layout/extraction.tcl
  source $::env(TOOLS_DIR)/layout/eco.tcl
}
set hold_margin [hold_margin $stage]

# =============================================================================
# Parasitics and constraints
# =============================================================================

# The constraints follow the parasitics, so that the port budgets' register
# is chosen on them
proc time_corner {} {
  switch $::stage {
    cts     { estimate_parasitics -placement }
    grt     { estimate_parasitics -global_routing }
    default { extract_for_timing }
  }
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

proc report_corner {label} {
  puts [format "%s, %s alone: setup %.1f ps, hold %.1f ps, hold margin %s ps" $label $::env(HOLD_CORNER) \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] $::hold_margin]
}

if {$stage eq "grt"} {
  global_route {*}$global_route_options
}
set ::clock_tree_built 1
time_corner
report_budget_register
report_corner before

# =============================================================================
# Repair
# =============================================================================

if {$stage in {cts grt}} {
  repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
  detailed_placement
  check_placement -verbose
  if {$stage eq "grt"} {
    global_route {*}$global_route_options -congestion_report_file $build_dir/congestion.rpt
  }
} elseif {[sta::worst_slack_cmd min] * 1e12 < $hold_margin} {
  repair_on_extraction $hold_margin
}

time_corner
report_corner after
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1

# =============================================================================
# Outputs
# =============================================================================

write_db $build_dir/${stage}_hold.odb
if {$stage eq "cts"} {
  write_def $build_dir/cts.def
}
if {$stage eq "grt"} {
  write_guides $build_dir/grt.guide
}
