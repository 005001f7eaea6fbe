# =============================================================================
# report_paths.tcl : worst setup paths by group at SS
# =============================================================================

set build_dir $::env(BUILD_DIR)
set stage final
if {[info exists ::env(PATHS_STAGE)]} {
  set stage $::env(PATHS_STAGE)
}

# Parasitics: the extracted SPEF of the routed design, else a global route
# with the routed stages' settings
if {$stage eq "final"} {
  source $::env(FLOW_DIR)/corners.tcl
  source $::env(FLOW_DIR)/settings.tcl
  read_db $build_dir/final.odb
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  read_spef $build_dir/final.spef
  read_constraints_again
} else {
  set routed_input $stage
  source $::env(FLOW_DIR)/routed_session.tcl
  global_route {*}$global_route_options
  estimate_parasitics -global_routing
  read_constraints_again
}

# =============================================================================
# Paths by group
# =============================================================================

# One path per endpoint, sorted by slack, each put in the first group that
# it matches
proc path_group {start end} {
  if {[string match *ENA [get_full_name $end]] && [string match ICG* [get_property [get_property $end instance] ref_name]]} {
    return "clock-gate enable"
  }
  foreach pin [list $start $end] {
    if {![get_property $pin is_port] && [string match fakeram* [get_property [get_property $pin instance] ref_name]]} {
      return "SRAM pin"
    }
  }
  if {[get_property $start is_port]} {
    return "input port"
  }
  if {[get_property $end is_port]} {
    return "output port"
  }
  return "register to register"
}

set report [open $build_dir/paths_$stage.rpt w]
set groups [dict create]
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 \
    -sort_by_slack -slack_max 200] {
  set start [get_property $path_end startpoint]
  set end   [get_property $path_end endpoint]
  set group [path_group $start $end]
  dict lappend groups $group [list [get_property $path_end slack] [get_full_name $start] [get_full_name $end]]
}
puts $report "worst setup paths at SS by group, one per endpoint, slack in ps ($stage)"
foreach group {"clock-gate enable" "register to register" "input port" "output port" "SRAM pin"} {
  set paths {}
  if {[dict exists $groups $group]} {
    set paths [dict get $groups $group]
  }
  puts $report [format "%-22s %5d endpoints under 200 ps" $group [llength $paths]]
  foreach path [lrange $paths 0 9] {
    lassign $path slack start end
    puts $report [format "  %7.1f  %s -> %s" $slack $start $end]
  }
}
close $report
