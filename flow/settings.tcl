# =============================================================================
# settings.tcl : timing settings of the stages from the tree on
# =============================================================================

# An unset or empty setting takes its default
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# =============================================================================
# Hold margins
# =============================================================================

# Margins in ps after the tree, after global routing, after detailed routing
# and in the routed repair
set hold_margins [setting ILD_HOLD_MARGINS {12 12 8 16}]
if {[llength $hold_margins] != 4} {
  error "settings.tcl: ILD_HOLD_MARGINS must be four margins in ps, not '$hold_margins'"
}
foreach margin $hold_margins {
  if {![string is double -strict $margin] || $margin < 0} {
    error "settings.tcl: ILD_HOLD_MARGINS must be four margins in ps, not '$hold_margins'"
  }
}

proc hold_margin {stage} {
  set index [lsearch -exact {cts grt drt eco} $stage]
  if {$index < 0} {
    error "settings.tcl: no hold margin for stage $stage"
  }
  return [lindex $::hold_margins $index]
}

# =============================================================================
# Constraints on the parasitics at hand
# =============================================================================

set reread_constraints [setting ILD_REREAD_SDC 0]
if {$reread_constraints ni {0 1}} {
  error "settings.tcl: ILD_REREAD_SDC must be 0 or 1, not '$reread_constraints'"
}

# The port budgets count from the register nearest the tree's mean arrival,
# which the constraints choose when they are read. Reading them again after
# each extraction chooses it on the present clock wires, as sign-off does.
# The constraints set the output loads anew. The layout tool times a load
# set after the parasitics at once, where sign-off's timer needs the SPEF
# read again, so the parasitics are not read again here.
proc read_constraints_again {} {
  if {!$::reread_constraints} {
    return
  }
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  report_budget_register
}

proc report_budget_register {} {
  puts "port budgets count from [get_full_name [lindex [at_mean_arrival clk] end]]"
}
