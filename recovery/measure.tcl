# =============================================================================
# measure.tcl : slack of buffers, cells and endpoints in one scenario
# =============================================================================

set session_input $::env(REC_STAGE)
set session_format def
source $::env(REC_SCRIPTS)/session.tcl
source $::env(REC_SCRIPTS)/buffers.tcl
set block [ord::get_db_block]
set scenario $::env(ILD_MODE)_$::env(REC_CORNER)
set prefix $rec_dir/measure/${session_input}_$scenario
file mkdir $rec_dir/measure

proc pin_value {pin property} {
  set value [get_property $pin $property]
  if {$value eq "" || $value eq "INF" || abs($value) > 1e6} {
    return 1e6
  }
  return $value
}

proc output_pins {inst} {
  set pins {}
  foreach iterm [signal_iterms $inst] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

proc term_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Latest of the two edges, so that the loss is not understated
proc min_arrival_gap {from to} {
  set gap 0
  foreach edge {rise fall} {
    set start [pin_value $from arrival_min_$edge]
    set end   [pin_value $to arrival_min_$edge]
    if {$start < 1e6 && $end < 1e6} {
      set gap [expr {max($gap, $end - $start)}]
    }
  }
  return $gap
}

# =============================================================================
# Summary
# =============================================================================

set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold  [expr {[sta::worst_slack_cmd min] * 1e12}]
set slew  [sta::max_slew_violation_count]
set cap   [sta::max_capacitance_violation_count]
set file [open $prefix.summary w]
puts $file [format "scenario %s setup %.2f hold %.2f tns %.2f slew %d capacitance %d" \
  $scenario $setup $hold [expr {[sta::total_negative_slack_cmd max] * 1e12}] $slew $cap]
close $file

# =============================================================================
# Worst endpoints
# =============================================================================

foreach {side name} {min hold max setup} {
  set file [open ${prefix}_$name.tsv w]
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 2000 -endpoint_path_count 1] {
    puts $file [format "%s\t%.4f" [get_full_name [$end pin]] [expr {[$end slack] * 1e12}]]
  }
  close $file
}

# =============================================================================
# Delay buffers
# =============================================================================

# Each buffer's worst hold and setup slack, and the early delay from its
# driver's output to its load's input, which its removal takes off at most
set file [open ${prefix}_buffers.tsv w]
puts $file "buffer\tmaster\thold\tsetup\tgap\tdriver\tdriver_setup\tload"
foreach inst [delay_buffers $block] {
  set output [lindex [output_pins $inst] 0]
  foreach iterm [signal_iterms $inst] {
    if {[$iterm isInputSignal]} {
      set input_net [$iterm getNet]
    } else {
      set output_net [$iterm getNet]
    }
  }
  set driver [net_driver $input_net]
  set load [lindex [net_sinks $output_net] 0]
  if {$driver eq "NULL"} {
    continue
  }
  set driver_pin [term_pin $driver]
  set load_pin [term_pin $load]
  puts $file [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%s\t%.3f\t%s" [$inst getName] [[$inst getMaster] getName] \
    [pin_value $output slack_min] [pin_value $output slack_max] [min_arrival_gap $driver_pin $load_pin] \
    [[$driver getInst] getName] [pin_value $driver_pin slack_max] [get_full_name $load_pin]]
}
close $file

# =============================================================================
# Cells
# =============================================================================

# Worst setup and hold slack through each cell, for the swaps
set file [open ${prefix}_cells.tsv w]
puts $file "cell\tmaster\tsetup\thold"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isBlock]} {
    continue
  }
  set setup 1e6
  set hold 1e6
  foreach pin [output_pins $inst] {
    set setup [expr {min($setup, [pin_value $pin slack_max])}]
    set hold [expr {min($hold, [pin_value $pin slack_min])}]
  }
  puts $file [format "%s\t%s\t%.3f\t%.3f" [$inst getName] [$master getName] $setup $hold]
}
close $file

# =============================================================================
# Shared paths
# =============================================================================

# Delay buffers that lie downstream of each one, up to the next register,
# so that removals on one path are counted together. A cone that grows
# past the visit limit is written as unbounded.
if {$scenario eq "func_SS"} {
  set candidates [dict create]
  foreach inst [delay_buffers $block] {
    dict set candidates [$inst getName] 1
  }
  set file [open $rec_dir/measure/${session_input}_cones.tsv w]
  foreach name [dict keys $candidates] {
    set queue [list [$block findInst $name]]
    set seen [dict create $name 1]
    set found {}
    set bounded 1
    while {[llength $queue] > 0} {
      set queue [lassign $queue inst]
      foreach iterm [signal_iterms $inst] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach sink [net_sinks [$iterm getNet]] {
          set next [$sink getInst]
          set next_name [$next getName]
          if {[dict exists $seen $next_name]} {
            continue
          }
          dict set seen $next_name 1
          if {[dict exists $candidates $next_name]} {
            lappend found $next_name
          }
          set master [$next getMaster]
          if {[$master isSequential] || [$master isBlock]} {
            continue
          }
          lappend queue $next
        }
      }
      if {[dict size $seen] > 3000} {
        set bounded 0
        break
      }
    }
    puts $file "$name\t[expr {$bounded ? "bounded" : "unbounded"}]\t[join $found ,]"
  }
  close $file
}
puts "measured $scenario"
