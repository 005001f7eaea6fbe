# =============================================================================
# swap.tcl : threshold voltage and drive recovery on slack at SS
# =============================================================================

set session_input $::env(REC_STAGE)
set session_format db
source $::env(REC_SCRIPTS)/session.tcl
source $::env(REC_SCRIPTS)/buffers.tcl
source $::env(RULES_DIR)/padding.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# A cell changes only while the worst path through it keeps this much
# setup slack at SS. Release 1.1's worst path has 19.3 ps at sign-off, so
# its cells stay.
set slack_floor 22

# =============================================================================
# Candidates
# =============================================================================

# Setup in shift mode at SS, and hold in every scenario, from the measures
# of the routed removal
set shift_slack [dict create]
set hold_slack [dict create]
foreach scenario {func_SS func_TT func_FF shift_SS shift_TT shift_FF} {
  set file [open $rec_dir/measure/removed_${scenario}_cells.tsv]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line \t] name master setup hold
    if {$scenario eq "shift_SS"} {
      dict set shift_slack $name $setup
    }
    if {![dict exists $hold_slack $name] || $hold < [dict get $hold_slack $name]} {
      dict set hold_slack $name $hold
    }
  }
  close $file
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

proc worst_slack {inst} {
  set worst 1e6
  foreach pin [output_pins $inst] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Registers, clock gates, clock tree cells, port buffers and SRAMs keep
# their cells
proc is_fixed {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isBlock] || [$master isSequential]} {
    return 1
  }
  if {[string match ICG* [$master getName]]} {
    return 1
  }
  foreach iterm [signal_iterms $inst] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
      return 1
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {[llength $pin] > 0 && [sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[is_fixed $inst]} {
    continue
  }
  set slack [worst_slack $inst]
  if {[dict exists $shift_slack $name]} {
    set slack [expr {min($slack, [dict get $shift_slack $name])}]
  }
  if {$slack >= $slack_floor} {
    lappend candidates [list $slack $inst]
  }
}
set candidates [lmap item [lsort -real -decreasing -index 0 $candidates] {lindex $item 1}]
puts "candidates: [llength $candidates] cells above $slack_floor ps"

# =============================================================================
# Trials
# =============================================================================

# Each batch is swapped together. A cell whose worst path then falls under
# the floor goes back to its former cell, as does one whose new input
# load takes a driver under the floor or under its former slack, where
# that was lower; the batch may add no slew or capacitance violation.
proc limit_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

proc driver_pins {inst} {
  set pins {}
  foreach iterm [signal_iterms $inst] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [net_driver [$iterm getNet]]
    if {$driver ne "NULL"} {
      lappend pins [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    }
  }
  return $pins
}

# Least hold slack, over the scenarios, at the cells that drive this one:
# a change of input load speeds them up or slows them down
proc driver_hold {inst} {
  global hold_slack
  set least 1e6
  foreach iterm [signal_iterms $inst] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [net_driver [$iterm getNet]]
    if {$driver ne "NULL" && [dict exists $hold_slack [[$driver getInst] getName]]} {
      set least [expr {min($least, [dict get $hold_slack [[$driver getInst] getName]])}]
    }
  }
  return $least
}

proc pin_slack {pin} {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e6
  }
  return $slack
}

# Slew at the loads of a cell's outputs, and the most that a change may
# leave there: 90% of the kit's 320 ps limit at SS, or the slew before the
# change where that was higher already
proc load_pins {inst} {
  set pins {}
  foreach iterm [signal_iterms $inst] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach sink [net_sinks [$iterm getNet]] {
        lappend pins [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]
      }
    }
  }
  return $pins
}

proc worst_load_slew {inst} {
  set worst 0
  foreach pin [load_pins $inst] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc try_batch {changes} {
  global slack_floor
  set before {}
  set slews {}
  foreach change $changes {
    lassign $change inst old new floor
    lappend before [lmap pin [driver_pins $inst] {expr {min($floor, [pin_slack $pin])}}]
    lappend slews [expr {max(288.0, [worst_load_slew $inst])}]
  }
  foreach change $changes {
    lassign $change inst old new
    $inst swapMaster $new
  }
  set kept {}
  foreach change $changes floors $before slew $slews {
    lassign $change inst old new floor
    set fits [expr {[worst_slack $inst] >= $floor && [worst_load_slew $inst] <= $slew}]
    foreach pin [driver_pins $inst] floor $floors {
      if {[pin_slack $pin] < $floor} {
        set fits 0
      }
    }
    if {$fits} {
      lappend kept $change
    } else {
      $inst swapMaster $old
    }
  }
  if {[limit_violations] > $::limit_baseline} {
    foreach change $kept {
      lassign $change inst old new
      $inst swapMaster $old
    }
    return {}
  }
  return $kept
}

# The removal may leave a few slew misses for the repair step; a batch may
# add none.
set limit_baseline [limit_violations]
puts "limit violations before the swaps: $limit_baseline"

proc run_batches {changes size} {
  set kept {}
  for {set at 0} {$at < [llength $changes]} {incr at $size} {
    lappend kept {*}[try_batch [lrange $changes $at [expr {$at + $size - 1}]]]
  }
  return $kept
}

proc flavor_master {master flavor} {
  global db
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [$master getName] -> stem old]} {
    return NULL
  }
  return [$db findMaster $stem$flavor]
}

# =============================================================================
# Threshold voltage
# =============================================================================

set initial [dict create]
foreach inst $candidates {
  dict set initial [$inst getName] [[$inst getMaster] getName]
}

# A swap changes the cell's input load a little, so its drivers need some
# hold room
set driver_room 10

# The SLVT cells first, since each leaks about six times an LVT cell and
# forty times an RVT cell at SS: to RVT where the path allows it, else to
# LVT; then the LVT cells to RVT. Cells of a large batch that fail
# together, on one path, are tried again in small batches and then alone.
set vt_changes {}
foreach batch {100 4 1} {
  foreach {from to} {SL R SL L L R} {
    set trials {}
    foreach inst $candidates {
      set master [$inst getMaster]
      if {[regsub {^.*_ASAP7_75t_} [$master getName] ""] ne $from} {
        continue
      }
      set new [flavor_master $master $to]
      if {$new ne "NULL" && [driver_hold $inst] >= $driver_room} {
        lappend trials [list $inst $master $new $slack_floor]
      }
    }
    set kept [run_batches $trials $batch]
    puts "$from to $to in batches of $batch: [llength $kept] of [llength $trials]"
    lappend vt_changes {*}$kept
  }
}

# =============================================================================
# Drive strength
# =============================================================================

# The next smaller drive of the same function and flavor, no wider than
# the cell, with pins that need no padding unless the cell already has it
proc smaller_master {master} {
  global db padding_masters
  if {![regexp {^([A-Z0-9]+)x(\d+)(f?)(_ASAP7_75t_\w+)$} [$master getName] -> stem drive suffix tail]} {
    return NULL
  }
  set padded [expr {[$master getName] in $padding_masters}]
  for {set smaller [expr {$drive - 1}]} {$smaller >= 1} {incr smaller -1} {
    foreach candidate [list ${stem}x$smaller$suffix$tail ${stem}x$smaller$tail ${stem}x${smaller}f$tail] {
      set found [$db findMaster $candidate]
      if {$found eq "NULL" || [$found getWidth] > [$master getWidth]} {
        continue
      }
      if {!$padded && $candidate in $padding_masters} {
        continue
      }
      return $found
    }
  }
  return NULL
}

# A smaller drive can be faster into a light load (BUFx3 against BUFx4),
# and its lighter input speeds up its drivers, so it is tried only where
# the cell and its drivers have hold room in every scenario, and never on
# a delay buffer, which is there for hold. Its nets are routed again,
# which moves their neighbours' coupling, so it keeps a wider setup floor,
# except on SLVT cells, whose leakage halves with their drive.
set hold_room 40
set drive_floor 60
set size_changes {}
set trials {}
foreach inst $candidates {
  set master [$inst getMaster]
  set new [smaller_master $master]
  set name [$inst getName]
  if {$new eq "NULL" || [is_delay_buffer $inst] || ![dict exists $hold_slack $name]} {
    continue
  }
  set floor $drive_floor
  if {[string match *_SL [$master getName]]} {
    set floor $slack_floor
  }
  if {[dict get $hold_slack $name] >= $hold_room && [driver_hold $inst] >= $hold_room
      && [worst_slack $inst] >= $floor} {
    lappend trials [list $inst $master $new $floor]
  }
}
set size_changes [run_batches $trials 50]
puts "to a smaller drive: [llength $size_changes] of [llength $trials]"

# =============================================================================
# Result
# =============================================================================

# The edit step makes both kinds of change in the layout's database
puts [format "after: setup %.1f ps at SS, limit violations %d" [expr {[sta::worst_slack_cmd max] * 1e12}] \
  [limit_violations]]
set file [open $rec_dir/resizes.txt w]
foreach change $size_changes {
  lassign $change inst old new
  puts $file "[$inst getName] [$old getName] [$new getName]"
  $inst swapMaster $old
}
close $file

set file [open $rec_dir/vt_swaps.txt w]
foreach inst $candidates {
  set was [dict get $initial [$inst getName]]
  if {[[$inst getMaster] getName] ne $was} {
    puts $file "[$inst getName] $was [[$inst getMaster] getName]"
  }
}
close $file
