# =============================================================================
# check_common.tcl : verdicts, inputs and layout reading shared by the
# project's layout checks; check_name names the check in its last line
# =============================================================================

source $::env(TOOLS_DIR)/layout/shapes.tcl

set failures 0
set listed_misses 0

# Listed misses
# A row CHECK:VERDICT of tb/pending lists a known miss. It holds only while
# its reason opens with the verdict's figure (its detail up to the first
# parenthesis), so a miss that moves fails again, and a verdict that passes
# fails until its row is removed. CHECK_PENDING can name another list.
set listed_rows [dict create]
set pending_file [file join [file dirname [file normalize [info script]]] .. tb pending]
if {[info exists ::env(CHECK_PENDING)]} {
  set pending_file $::env(CHECK_PENDING)
}
if {[file readable $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+)\s+(.+)$} $line -> key reason]} {
      dict set listed_rows $key $reason
    }
  }
  close $handle
}

proc verdict {name ok detail} {
  global failures listed_misses listed_rows check_name
  set key "$check_name:$name"
  set row ""
  if {[dict exists $listed_rows $key]} {
    set row [dict get $listed_rows $key]
  }
  set figure [string trim [lindex [split $detail "("] 0]]
  if {$ok && $row eq ""} {
    puts "PASS $name: $detail"
  } elseif {$ok} {
    puts "FAIL $name: $detail; met, but listed in tb/pending"
    incr failures
  } elseif {$row ne "" && [string first $figure $row] == 0} {
    puts "FAIL $name: $detail (listed in tb/pending)"
    incr listed_misses
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# Last line of a check; any failure that is not listed ends it with exit
# code 1
proc finish_check {} {
  global failures listed_misses check_name
  puts "$check_name: $failures failed, $listed_misses listed in tb/pending"
  if {$failures > 0} {
    exit 1
  }
}

# require_files {NAME FILE ...}: the first unreadable file fails the check
proc require_files {pairs} {
  foreach {name file} $pairs {
    if {![file readable $file]} {
      verdict "input files" 0 "no $name at $file"
      finish_check
    }
  }
}

# The input port behind a clock net, followed back through buffers,
# inverters and, with through_gates 1, clock gates; "" where the trace ends
# elsewhere, and "gated" where a clock gate stands on the way and
# through_gates is 0
proc clock_port {net {through_gates 1}} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        if {[regexp {^ICG} [[$inst getMaster] getName]]} {
          if {!$through_gates} {
            return gated
          }
          set next [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          set next [[$inst findITerm A] getNet]
        }
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

# Technology, the three cell flavors, the SRAM and the layout
proc read_layout {def_file} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram7_256x34.lef
  read_def $def_file
}

# Every shape of the layout on one routing layer, as {OWNER xMin yMin xMax
# yMax} in database units: wires and their vias, special wires and their
# vias, each under its net's name, and pins as "pin NAME"
proc layer_boxes {layer} {
  set block    [ord::get_db_block]
  set boxes    {}
  set via_parts [dict create]
  foreach net [$block getNets] {
    set name [$net getName]
    set placed {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach_wire_shape shape $wire {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lappend placed [list $via {*}[$shape getViaXY]]
        } elseif {[$shape getTechLayer] eq $layer} {
          lappend boxes [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lappend placed [list $via {*}[$box getViaXY]]
        } elseif {[$box getTechLayer] eq $layer} {
          lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach entry $placed {
      lassign $entry via x y
      if {![dict exists $via_parts $via]} {
        set parts {}
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] eq $layer} {
            lappend parts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
        dict set via_parts $via $parts
      }
      foreach part [dict get $via_parts $via] {
        lassign $part x0 y0 x1 y1
        lappend boxes [list $name [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          lappend boxes [list "pin [$bterm getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $boxes
}
