# =============================================================================
# repair.tcl : timing and limits on the touched nets
# =============================================================================

set routed_input route
source $::env(FLOW_DIR)/routed_session.tcl
source $::env(TOOLS_DIR)/layout/extraction.tcl
source $::env(TOOLS_DIR)/layout/eco.tcl
set block [ord::get_db_block]

# New gates, and the nets that the patch touched
set gates {}
foreach inst [$block getInsts] {
  if {[string match eco_* [$inst getName]]} {
    lappend gates $inst
  }
}
set file [open $build_dir/touched_nets.txt]
set touched [split [string trim [read $file]] \n]
close $file

# Setup margin asked of every path through a new gate, in ps
set setup_margin 0
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
  set setup_margin $::env(ECO_SETUP_MARGIN)
}

# =============================================================================
# Measures
# =============================================================================

# Pin properties are in the constraints' unit, ps; the timer's own is the
# second.
proc gate_slack {inst path_delay} {
  return [get_property [get_pins [$inst getName]/Y] slack_$path_delay]
}

proc limit_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                + [sta::max_fanout_violation_count]}]
}

proc report_state {label gates} {
  set setup 1e9
  set hold  1e9
  foreach inst $gates {
    set setup [expr {min($setup, [gate_slack $inst max])}]
    set hold  [expr {min($hold, [gate_slack $inst min])}]
  }
  puts [format "%s: through the new gates setup %.1f ps, hold %.1f ps; whole design setup %.1f ps, hold %.1f ps, limit violations %d" \
    $label $setup $hold [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [limit_violations]]
}

# Next larger cell of the same function and flavor that the flow may use
proc larger_master {master} {
  if {![regexp {^(.*x)(\d+)(_ASAP7_75t_\w+)$} $master -> stem drive tail]} {
    return ""
  }
  foreach step {2 3 4 6 8} {
    if {$step <= $drive} {
      continue
    }
    set candidate [[ord::get_db] findMaster $stem$step$tail]
    if {$candidate ne "NULL"} {
      return $candidate
    }
  }
  return ""
}

# =============================================================================
# Repair
# =============================================================================

# A new gate on a path short of the margin takes the next larger size, and
# its nets are routed again; where that loses slack, the gate goes back to
# its size and is left. The standing cells stay locked, as in the patch
# step.
proc resize_and_route {changes} {
  global block signal_layers global_route_options build_dir
  set moving [lmap change $changes {lindex $change 0}]
  set standing {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moving} {
      $inst setPlacementStatus LOCKED
      lappend standing $inst
    }
  }
  global_route -start_incremental
  set nets {}
  foreach change $changes {
    lassign $change inst master
    $inst swapMaster $master
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
  }
  detailed_placement
  foreach inst $standing {
    $inst setPlacementStatus PLACED
  }
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental {*}$global_route_options
  detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] \
    -output_drc $build_dir/repair_violations.rpt -verbose 1
  extract_for_timing
}

extract_for_timing
report_state "routed" $gates
set resized {}
set left {}
for {set round 1} {$round <= 3} {incr round} {
  set trials {}
  foreach inst $gates {
    if {$inst ni $left && [gate_slack $inst max] < $setup_margin} {
      set master [larger_master [[$inst getMaster] getName]]
      if {$master ne ""} {
        lappend trials [list $inst $master [$inst getMaster] [gate_slack $inst max]]
      }
    }
  }
  if {[llength $trials] == 0} {
    break
  }
  resize_and_route [lmap trial $trials {lrange $trial 0 1}]
  set undo {}
  foreach trial $trials {
    lassign $trial inst master old_master old_slack
    if {[gate_slack $inst max] <= $old_slack} {
      lappend undo [list $inst $old_master]
      lappend left $inst
    } else {
      lappend resized "[$inst getName] [$master getName]"
    }
  }
  if {[llength $undo] > 0} {
    resize_and_route $undo
  }
  report_state "round $round" $gates
}
puts "resized: [llength $resized] [join $resized {, }]"
puts "left at their size: [llength $left] [join [lmap inst $left {$inst getName}] {, }]"

# A miss that sizing the new gates did not mend stops the ECO
if {[limit_violations] > 0} {
  error "[limit_violations] slew, capacitance or fanout violations after the repair"
}
foreach inst $gates {
  if {[gate_slack $inst max] < 0} {
    error "setup missed through [$inst getName] after the repair"
  }
}

foreach inst $gates {
  report_checks -path_delay max -through [get_pins [$inst getName]/Y] -format end -digits 1
}

write_db $build_dir/eco.odb
