# =============================================================================
# repair.tcl : routed recovery against its margins, then its database
# =============================================================================

set routed_input routed
source $::env(FLOW_DIR)/routed_session.tcl
set rec_dir $::env(REC_DIR)
# Every endpoint keeps 1 ps of hold. The removal's selection kept 2 ps, so
# that the later steps' effect on paths that they do not touch (lighter
# loads on shared drivers, coupling to rerouted wires) stays inside it.
set hold_margin 1

# =============================================================================
# Measures of the routed recovery
# =============================================================================

# Each scenario's summary from the sign-off-like sessions; a missing or
# unread one stops the stage.
set misses {}
foreach mode {func shift} {
  foreach corner {SS TT FF} {
    set path $rec_dir/measure/routed_${mode}_$corner.summary
    set file [open $path]
    set line [string trim [read $file]]
    close $file
    puts $line
    if {![regexp {setup (\S+) hold (\S+) tns \S+ slew (\d+) capacitance (\d+)} $line -> setup hold slew cap]} {
      error "$path: unparsed summary"
    }
    if {$setup < 0 || $hold < $hold_margin || $slew > 0 || $cap > 0} {
      lappend misses "${mode}_$corner"
    }
  }
}

# Hold under the margin at any endpoint is repaired by a slower cell on
# the touched nets ahead of it; none was needed so far, so a miss stops
# the stage with the endpoints listed.
if {[llength $misses] > 0} {
  foreach scenario $misses {
    set file [open $rec_dir/measure/routed_${scenario}_hold.tsv]
    set count 0
    while {[gets $file line] >= 0 && $count < 10} {
      lassign [split $line \t] pin slack
      if {$slack < $hold_margin} {
        puts "left $scenario $pin $slack"
        incr count
      }
    }
    close $file
  }
  error "the routed recovery misses its margins in [join $misses {, }]"
}
puts "repair: none needed, hold at or above $hold_margin ps in every scenario"
write_db $rec_dir/eco.odb
