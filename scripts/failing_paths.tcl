# =============================================================================
# failing_paths.tcl : every setup endpoint under a slack bound at SS, with
# the data of its path, for sorting into classes
# =============================================================================

# FAILING_STAGE: legalize (placement estimate, ideal clocks) or a routed
# stage's database (grt: global-route parasitics, propagated clocks).
# FAILING_SLACK: the bound in ps, 0 by default. Writes
# failing_STAGE.tsv: slack, start, end, logic depth (cells between the two
# registers), placed distance of start and end (um, Manhattan), the
# arrival at the startpoint (its clock latency with propagated clocks) and
# the data's arrival and required time at the endpoint (ps).

set build_dir $::env(BUILD_DIR)
set stage $::env(FAILING_STAGE)
set bound 0
if {[info exists ::env(FAILING_SLACK)]} {
  set bound $::env(FAILING_SLACK)
}

if {$stage eq "legalize"} {
  source $::env(FLOW_DIR)/libraries.tcl
  source $::env(RULES_DIR)/layers.tcl
  read_db $build_dir/legalize.odb
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
  estimate_parasitics -placement
  set scene_options {}
} else {
  set routed_input $stage
  source $::env(FLOW_DIR)/routed_session.tcl
  global_route {*}$global_route_options
  estimate_parasitics -global_routing
  read_constraints_again
  set scene_options {-scenes slow}
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc location {pin} {
  global dbu
  if {[get_property $pin is_port]} {
    set term [[ord::get_db_block] findBTerm [get_full_name $pin]]
    lassign [$term getFirstPinLocation] found x y
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
  lassign [$inst getLocation] x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

set out [open $build_dir/failing_$stage.tsv w]
puts $out "slack\tstart\tend\tdepth\tdistance\tstart_arrival\tarrival\trequired"
set count 0
foreach path_end [find_timing_paths -path_delay max {*}$scene_options -group_path_count 1000000 \
    -endpoint_path_count 1 -sort_by_slack -slack_max $bound] {
  set start [get_property $path_end startpoint]
  set end   [get_property $path_end endpoint]
  set points [get_property $path_end points]
  # cells on the path: each instance whose output pin the path passes
  set cells {}
  foreach point $points {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      lappend cells [get_full_name [get_property $pin instance]]
    }
  }
  set depth [expr {max(0, [llength [lsort -unique $cells]] - 1)}]
  lassign [location $start] sx sy
  lassign [location $end] ex ey
  set distance [expr {abs($sx - $ex) + abs($sy - $ey)}]
  set start_arrival [get_property [lindex $points 0] arrival]
  set arrival       [get_property $path_end arrival]
  set required      [get_property $path_end required]
  puts $out [format "%.1f\t%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f" [get_property $path_end slack] \
    [get_full_name $start] [get_full_name $end] $depth $distance $start_arrival $arrival $required]
  incr count
}
close $out
puts "failing endpoints: $count under $bound ps at $stage"
