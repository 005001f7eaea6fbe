# =============================================================================
# gate_paths.tcl : segment clock gates, their enables and the loop at SS
# =============================================================================

# Reads a recovery-style session (REC_DIR, REC_STAGE, REC_CORNER, ILD_MODE)
# and prints, for each segment gate, the clock arrival at its clock pin and
# at the registers behind it, the worst enable slack, and the worst slack of
# the loop paths from those registers to the head and count registers.

set session_input $::env(REC_STAGE)
set session_format def
source $::env(REC_SCRIPTS)/session.tcl

proc worst_path {args} {
  set ends [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $ends] == 0} {
    error "gate_paths: no path for $args"
  }
  return [lindex $ends 0]
}

proc clock_arrival {pin} {
  # the first point of a path from a register is its output
  set path [worst_path -from $pin]
  return [get_property [lindex [get_property $path points] 0] arrival]
}

set head_clock [clock_arrival [get_pins scan.head*\[0\]*/CLK]]
puts [format "head register output arrival %.1f ps" $head_clock]
# A path end lives only until the next search, so each is read at once
foreach gate [get_cells byte_queue.g_segment*.u_gate.gate] {
  set name [get_full_name $gate]
  set segment [lindex [split $name .] 1]
  set enable [worst_path -to [get_pins $name/ENA]]
  set enable_slack [get_property $enable slack]
  set enable_start [get_full_name [get_property $enable startpoint]]
  set register_clock [clock_arrival [get_pins byte_queue.$segment.serial*/CLK]]
  set loop [worst_path -from [get_pins byte_queue.$segment.*/CLK] -to [get_pins {scan.head*/D scan.count*/D}]]
  set loop_slack [get_property $loop slack]
  set loop_start [get_full_name [get_property $loop startpoint]]
  set loop_end [get_full_name [get_property $loop endpoint]]
  puts [format "%s: register output arrival %.1f ps, enable slack %.1f ps (from %s), loop slack %.1f ps (%s to %s)" \
    $name $register_clock $enable_slack $enable_start $loop_slack $loop_start $loop_end]
  report_checks -path_delay max -to [get_pins $name/ENA] -format full_clock_expanded -digits 1
}
puts "gate paths done"
