# =============================================================================
# eco.tcl : last timing and limit repairs on the routed database
# =============================================================================

set routed_input drt
source $::env(FLOW_DIR)/routed_session.tcl
source $::env(TOOLS_DIR)/layout/extraction.tcl
source $::env(TOOLS_DIR)/layout/eco.tcl

# =============================================================================
# Violations on extracted wires
# =============================================================================

extract_for_timing
read_constraints_again

# The timer's own unit is the second
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_slack  [expr {[sta::worst_slack_cmd min] * 1e12}]
set limits      [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                       + [sta::max_fanout_violation_count]}]
puts [format "before: setup %.1f ps, hold %.1f ps, limit violations %d" $setup_slack $hold_slack $limits]

# Sign-off extracts afresh and reads each corner alone. On the port paths
# into the F0 registers, whose clock leaves arrive about 25 ps after the
# tree's mean, it read hold at FF 4.6 ps worse than this session, so the
# repair's default margin of 16 ps covers that and the 11 ps that sign-off
# showed before the pin plan.
set hold_margin [hold_margin eco]
if {$setup_slack < 0 || $hold_slack < $hold_margin || $limits > 0} {
  repair_on_extraction $hold_margin
  extract_for_timing
  read_constraints_again
}

set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                  + [sta::max_fanout_violation_count]}]
puts [format "after: setup %.1f ps, hold %.1f ps, limit violations %d" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] $limits]

write_db $build_dir/eco.odb
