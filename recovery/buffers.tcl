# =============================================================================
# buffers.tcl : delay buffers of the hold repairs, found by structure
# =============================================================================

# A delay buffer is a non-inverting single-input cell on a data net that
# drives exactly one cell input, no more than 10 um away, touches no port
# and carries no clock. A buffer farther from its load repeats a long wire
# for its slew, and its driver could not take that wire over.
# Port buffers and the clock tree are thereby left out, whatever their
# names; a buffer between a port and its port buffer counts as a port
# buffer too, because the port's net reaches it.
proc signal_iterms {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      lappend found $iterm
    }
  }
  return $found
}

proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Buffer masters per the Liberty view, cached by name
proc is_buffer_master {master} {
  global buffer_masters
  set name [$master getName]
  if {![info exists buffer_masters($name)]} {
    set cells [get_lib_cells -quiet */$name]
    set buffer_masters($name) [expr {[llength $cells] > 0 && [get_property [lindex $cells 0] is_buffer]}]
  }
  return $buffer_masters($name)
}

proc is_delay_buffer {inst} {
  if {![is_buffer_master [$inst getMaster]]} {
    return 0
  }
  set input NULL
  set output NULL
  foreach iterm [signal_iterms $inst] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$input eq "NULL" || $output eq "NULL"} {
    return 0
  }
  if {[llength [$input getBTerms]] > 0 || [llength [$output getBTerms]] > 0} {
    return 0
  }
  if {[$input getSigType] eq "CLOCK" || [$output getSigType] eq "CLOCK"} {
    return 0
  }
  if {[llength [net_sinks $output]] != 1} {
    return 0
  }
  set load [lindex [net_sinks $output] 0]
  foreach iterm [signal_iterms $inst] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
    }
  }
  lassign [$load getAvgXY] found load_x load_y
  set microns [[ord::get_db_tech] getDbUnitsPerMicron]
  if {abs($load_x - $x) + abs($load_y - $y) > 10 * $microns} {
    return 0
  }
  foreach iterm [signal_iterms $inst] {
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {[llength $pin] > 0 && [sta::is_clock $pin]} {
      return 0
    }
  }
  return 1
}

proc delay_buffers {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[is_delay_buffer $inst]} {
      lappend found $inst
    }
  }
  return $found
}
