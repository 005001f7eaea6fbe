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
