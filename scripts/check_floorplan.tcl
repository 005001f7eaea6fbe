# =============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# =============================================================================

set platform  $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
source $::env(RULES_DIR)/tracks.tcl
source $::env(RULES_DIR)/padding.tcl
source $::env(RULES_DIR)/layers.tcl
set check_name check_floorplan
source [file dirname [info script]]/check_common.tcl

# Design from CHECK_DEF, else the legalized database
if {[info exists ::env(CHECK_DEF)]} {
  require_files [list "placed layout" $::env(CHECK_DEF)]
  read_layout $::env(CHECK_DEF)
  set timed 0
} else {
  source $::env(FLOW_DIR)/libraries.tcl
  read_db $build_dir/legalize.odb
  read_sdc $::env(SDC_FILE)
  set timed 1
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]

# =============================================================================
# Outline and utilization
# =============================================================================

set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set ratio [expr {$die_width / $die_height}]
verdict outline [expr {abs($ratio - 1.5) <= 0.02}] \
  [format "die %.3f x %.3f um, width over height %.3f (1.5, long axis east-west)" $die_width $die_height $ratio]

set macros {}
set macro_area 0.0
set cell_area  0.0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  } elseif {[$master getType] eq "CORE"} {
    lappend cells $inst
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

# The outline holds the scan netlist and the SRAMs at 46%; taps, port
# buffers and repair may add up to a fifth of that before the clock tree.
verdict utilization [expr {$utilization >= 46.0 && $utilization <= 56.0}] \
  [format "cells %.1f um2 and SRAMs %.1f um2 over %.1f um2 of core, %.1f%% (46 to 56)" $cell_area \
    $macro_area [expr {$core_width * $core_height}] $utilization]

set flavors [dict create L 0 R 0 SL 0]
foreach inst $cells {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavor]} {
    dict incr flavors $flavor
  }
}
set slvt_share [expr {[llength $cells] ? 100.0 * [dict get $flavors SL] / [llength $cells] : 0.0}]
verdict "SLVT share" [expr {[llength $cells] > 0 && $slvt_share <= 32.0}] \
  [format "%d of %d cells SLVT, %.1f%% (32 at most)" [dict get $flavors SL] [llength $cells] $slvt_share]

# =============================================================================
# SRAMs and keep-outs
# =============================================================================

set orientations [lsort -unique [lmap inst $macros {$inst getOrient}]]
set turned [lmap inst $macros {expr {[$inst getOrient] in {R0 MY} ? [continue] : "[$inst getName] [$inst getOrient]"}}]
verdict "macro orientation" [expr {[llength $macros] == 8 && [llength $turned] == 0}] \
  "[llength $macros] SRAMs in $orientations, R0 or MY allowed; wrong: $turned"

set outside {}
set overlaps {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
      || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend outside [$inst getName]
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend overlaps [$inst getName]
    }
  }
}
verdict "macro placement" [expr {[llength $outside] == 0 && [llength $overlaps] == 0}] \
  "outside the core or not fixed: $outside; overlapping: $overlaps"

# Each SRAM's pins face a channel of at least 5 um: the pins are on the west
# edge in R0 and on the east edge in MY.
set blockages [$block getBlockages]
set narrow {}
set unblocked {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set face [$box xMax]
    set room [expr {[$core xMax] - $face}]
  } else {
    set face [$box xMin]
    set room [expr {$face - [$core xMin]}]
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
      continue
    }
    if {[$inst getOrient] eq "MY" && [$other_box xMin] >= $face} {
      set room [expr {min($room, [$other_box xMin] - $face)}]
    }
    if {[$inst getOrient] ne "MY" && [$other_box xMax] <= $face} {
      set room [expr {min($room, $face - [$other_box xMax])}]
    }
  }
  if {[um $room] < 5.0} {
    lappend narrow "[$inst getName] [format %.2f [um $room]]"
  }
  set covered 0
  foreach blockage $blockages {
    set area [$blockage getBBox]
    if {[$blockage isSoft] && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]
        && [$area xMin] <= $face && [$area xMax] >= $face} {
      set covered 1
    }
  }
  if {!$covered && [um $room] < [um [$core dx]] / 4} {
    lappend unblocked [$inst getName]
  }
}
verdict "macro channels" [expr {[llength $narrow] == 0}] "channels facing the pins under 5 um: $narrow"
verdict "channel blockages" [expr {[llength $unblocked] == 0}] "channels without a soft blockage: $unblocked"

set intruders 0
set halo [expr {round(1.0 * $dbu)}]
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
        && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
    }
  }
}
verdict "macro halos" [expr {$intruders == 0}] "$intruders cells within 1 um of an SRAM"

# =============================================================================
# Pins and layers
# =============================================================================

proc expected_side {name} {
  foreach {pattern side} {fetch_* west fill_* west restart_* west slot_* east credit_return east} {
    if {[string match $pattern $name]} {
      return $side
    }
  }
  return south
}

set misplaced {}
set high_pins {}
set signal_levels {}
foreach name $signal_layers {
  lappend signal_levels [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}
lassign $signal_levels lowest highest
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set side north
      if {$x <= [$die xMin] + $dbu} { set side west }
      if {$x >= [$die xMax] - $dbu} { set side east }
      if {$y <= [$die yMin] + $dbu} { set side south }
      if {$side ne [expected_side [$bterm getName]]} {
        lappend misplaced "[$bterm getName] $side"
      }
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level < 1 || $level > $highest} {
        lappend high_pins "[$bterm getName] [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict "pin sides" [expr {[llength $misplaced] == 0}] \
  "west fetch, fill, restart; east slots, credit; south the rest; misplaced: [lrange $misplaced 0 9]"
verdict "pin layers" [expr {[llength $high_pins] == 0}] "pins above [lindex $signal_layers 1]: [lrange $high_pins 0 9]"

# Pin plan: edge, layer and the direction in which bit numbers rise
set pin_plan {
  fetch_bytes      west  M4 north
  fill_valid       west  M6 north
  fill_set         west  M6 north
  fill_way         west  M6 north
  fetch_way_hit    west  M6 north
  fetch_addr       west  M6 north
  fetch_valid      west  M6 north
  fetch_ready      west  M6 north
  fetch_redirect   west  M6 north
  fetch_flush      west  M6 north
  fetch_restart_reply west M6 north
  fetch_exit_valid west  M6 north
  fetch_exit_byte  west  M6 north
  restart_valid    west  M6 north
  restart_addr     west  M6 north
  slot_valid       east  M4 north
  slot_fault       east  M4 north
  slot_length      east  M4 north
  slot_addr        east  M4 north
  slot_bytes       east  M4 north
  credit_return    east  M4 north
  ring_in_valid    south M5 east
  ring_in_write    south M5 east
  ring_in_addr     south M5 east
  ring_in_data     south M5 east
  ring_out_valid   south M5 east
  ring_out_write   south M5 east
  ring_out_addr    south M5 east
  ring_out_data    south M5 east
  rst_n            south M5 east
  ring_rst_n       south M5 east
  scan_en          south M5 east
  test_mode        south M5 east
  scan_in          south M5 east
  scan_out         south M5 east
}

set pins [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND} || $name in {clk ring_clk}} {
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] == 0} {
    dict set pins $name [list $name 0 unplaced 0 0]
    continue
  }
  set box [lindex $boxes 0]
  set bus $name
  set bit 0
  regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit
  dict set pins $name [list $bus $bit [[$box getTechLayer] getName] \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set plan_faults {}
set planned 0
foreach {bus side layer direction} $pin_plan {
  set bits {}
  dict for {name entry} $pins {
    lassign $entry pin_bus bit pin_layer x y
    if {$pin_bus ne $bus} {
      continue
    }
    incr planned
    if {$pin_layer ne $layer} {
      lappend plan_faults "$name on $pin_layer"
    }
    if {[expected_side $name] ne $side} {
      lappend plan_faults "$name planned $side"
    }
    lappend bits [list $bit [expr {$direction eq "north" ? $y : $x}] $name]
  }
  if {[llength $bits] == 0} {
    lappend plan_faults "$bus has no pins"
    continue
  }
  set bits [lsort -integer -index 0 $bits]
  for {set index 1} {$index < [llength $bits]} {incr index} {
    if {[lindex $bits $index 1] <= [lindex $bits [expr {$index - 1}] 1]} {
      lappend plan_faults "[lindex $bits $index 2] not $direction of [lindex $bits [expr {$index - 1}] 2]"
    }
  }
  puts [format "INFO pin span %-20s %-5s %s %4d pins from %8.3f to %8.3f um, bit 0 at %8.3f um" $bus $side $layer \
    [llength $bits] [um [lindex [lsort -integer -index 1 $bits] 0 1]] [um [lindex [lsort -integer -index 1 $bits] end 1]] \
    [um [lindex $bits 0 1]]]
}
set unplanned [expr {[dict size $pins] - $planned}]
verdict "pin order" [expr {[llength $plan_faults] == 0 && $unplanned == 0}] \
  "$planned pins by bus on their planned edge and layer, bit numbers rising along it; $unplanned pins outside the plan; faults: [lrange $plan_faults 0 9]"

# Each slot's pins take one span of the east edge with no other pin in it
set slot_faults {}
set east_pins {}
dict for {name entry} $pins {
  lassign $entry bus bit layer x y
  if {[string match slot_* $bus]} {
    set width [dict get {slot_valid 1 slot_fault 1 slot_length 4 slot_addr 48 slot_bytes 120} $bus]
    lappend east_pins [list $y [expr {$bit / $width}] $name]
  } elseif {[expected_side $name] eq "east"} {
    lappend east_pins [list $y other $name]
  }
}
set east_pins [lsort -integer -index 0 $east_pins]
set runs {}
set previous ""
foreach pin $east_pins {
  if {[lindex $pin 1] ne $previous} {
    lappend runs [lindex $pin 1]
    set previous [lindex $pin 1]
  }
}
set slot_runs [lsearch -all -inline -not $runs other]
verdict "slot spans" [expr {$slot_runs eq {0 1 2 3}}] \
  "east edge from the south, slot runs: [lrange $runs 0 19] (one run for each slot, 0 to 3)"

# Clock pins on the reserved layer, each centred on one of its unreserved
# tracks
set clock_layers {}
set clock_tracks {}
foreach name {clk ring_clk} {
  set bterm [$block findBTerm $name]
  set layer_name none
  set track none
  if {$bterm ne "NULL" && [llength [$bterm getBPins]] > 0} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set layer_name [[$box getTechLayer] getName]
    set position [expr {(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $reserved_offset) / $reserved_pitch}]
    if {abs($position - round($position)) < 0.01} {
      set track [expr {round($position)}]
    }
  }
  lappend clock_layers "$name $layer_name"
  lappend clock_tracks "$name $track"
}
set tracks_ok 1
foreach entry $clock_tracks {
  set track [lindex $entry 1]
  if {$track eq "none" || $track % $reserved_period == $reserved_index} {
    set tracks_ok 0
  }
}
verdict "clock pins" [expr {$clock_layers eq "{clk $reserved_layer} {ring_clk $reserved_layer}" && $tracks_ok}] \
  "clock pins on $clock_layers, tracks $clock_tracks (reserved: index mod $reserved_period = $reserved_index)"

set routing_ok [expr {[lindex $signal_levels 0] >= 1 && $highest <= 7 && $trunk_layers eq {M6 M7}}]
verdict "routing settings" $routing_ok \
  "signal layers [join $signal_layers -], clock trunks [join $trunk_layers -], power [join $power_layers { }]"

# Signal wires, where there are any, stay within the signal layers
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    incr high_wires
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach_wire_shape shape $wire {
      if {[$shape isVia]} {
        continue
      }
      if {[[$shape getTechLayer] getRoutingLevel] > $highest} {
        incr high_wires
      }
    }
  }
}
verdict "signal layers" [expr {$high_wires == 0}] "$high_wires signal shapes above [lindex $signal_layers 1] or special"

# Supply wires longer than 1 um are rails or straps; shorter ones are the
# landing pads of via stacks.
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && max([$box dx], [$box dy]) > $dbu} {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
verdict "supply layers" [expr {$supply_layers eq [lsort [concat M1 M2 $power_layers]]}] \
  "supply straps on $supply_layers (rails M1 M2, straps $power_layers)"

# =============================================================================
# Reserved tracks
# =============================================================================

set pitch  [expr {round($reserved_pitch * $dbu)}]
set origin [expr {[$die xMin] + round($reserved_offset * $dbu)}]
set half   [expr {[[[ord::get_db_tech] findLayer $reserved_layer] getWidth] / 2}]

proc reserved_hits {low high} {
  global pitch origin half reserved_period reserved_index
  set first [expr {int(ceil(double($low - $half - $origin) / $pitch))}]
  set last  [expr {int(floor(double($high + $half - $origin) / $pitch))}]
  for {set index $first} {$index <= $last} {incr index} {
    if {$index % $reserved_period == $reserved_index} {
      return 1
    }
  }
  return 0
}

set layer [[ord::get_db_tech] findLayer $reserved_layer]
set grid  [$block findTrackGrid $layer]
set listed 0
if {$grid ne "NULL"} {
  foreach x [$grid getGridX] {
    if {(($x - $origin) / $pitch) % $reserved_period == $reserved_index && ($x - $origin) % $pitch == 0} {
      incr listed
    }
  }
}
verdict "reserved tracks defined" [expr {$grid ne "NULL" && $listed == 0}] \
  "$listed reserved $reserved_layer tracks left in the track grid"

set shapes 0
set hits {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set spans {}
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set center [expr {([$box xMin] + [$box xMax]) / 2}]
        foreach part [$via getBoxes] {
          if {[$part getTechLayer] eq $layer} {
            lappend spans [list [expr {$center + [$part xMin]}] [expr {$center + [$part xMax]}]]
          }
        }
      } elseif {[$box getTechLayer] eq $layer} {
        lappend spans [list [$box xMin] [$box xMax]]
      }
      foreach span $spans {
        incr shapes
        if {[reserved_hits {*}$span]} {
          lappend hits "[$net getName] [lindex $span 0]"
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach_wire_shape shape $wire {
      if {![$shape isVia] && [$shape getTechLayer] eq $layer} {
        incr shapes
        if {[reserved_hits [$shape xMin] [$shape xMax]]} {
          lappend hits "[$net getName] [$shape xMin]"
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $layer} {
        incr shapes
        if {[reserved_hits [$box xMin] [$box xMax]]} {
          lappend hits "[$bterm getName] [$box xMin]"
        }
      }
    }
  }
}
verdict "reserved tracks empty" [expr {[llength $hits] == 0}] \
  "$shapes $reserved_layer shapes, on reserved tracks: [lrange $hits 0 9]"

# =============================================================================
# Padding
# =============================================================================

set site_width 0
if {[llength [$block getRows]] > 0} {
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
}
set rows [dict create]
foreach inst $cells {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$inst getMaster] getName] [$inst getName]]
}
set padded 0
set crowded {}
dict for {y entries} $rows {
  set entries [lsort -integer -index 0 $entries]
  for {set index 1} {$index < [llength $entries]} {incr index} {
    lassign [lindex $entries [expr {$index - 1}]] left_low left_high left_master left_name
    lassign [lindex $entries $index] right_low right_high right_master right_name
    set needs [expr {($left_master in $padding_masters) || ($right_master in $padding_masters)}]
    if {$needs} {
      incr padded
      if {$right_low - $left_high < $padding_sites * $site_width} {
        lappend crowded "$left_name $right_name"
      }
    }
  }
}
verdict padding [expr {$site_width > 0 && [llength $crowded] == 0}] \
  "$padded neighbours of pin-dense cells, [llength $crowded] closer than $padding_sites site: [lrange $crowded 0 4]"

# =============================================================================
# Scan chains
# =============================================================================

# The scan inputs of a net's loads, and its scan output, through buffers
proc scan_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

proc foreign_flop_before {inst own_clock} {
  set nets [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        if {[regexp {^(SDFH|DFF)} [[$driver getMaster] getName]]} {
          if {[clock_port [[$driver findITerm CLK] getNet]] ne $own_clock} {
            return 1
          }
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return 0
}

# Spare flops (names spare_*) belong to no chain and are counted apart
set scan_flops {}
set spare_flops {}
set plain_flops {}
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[regexp {^SDFH} $name] && [string match spare_* [$inst getName]]} {
    lappend spare_flops $inst
  } elseif {[regexp {^SDFH} $name]} {
    lappend scan_flops $inst
  } elseif {[regexp {^DFF} $name]} {
    lappend plain_flops $inst
  }
}

set chain_lengths {}
set chain_faults {}
set visited [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
  set domain [expr {$chain < 7 ? "clk" : "ring_clk"}]
  set port [$block findBTerm "scan_in\[$chain\]"]
  set length 0
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set last ""
  while {1} {
    if {$net eq "NULL"} {
      lappend chain_faults "chain $chain broken after $length flops"
      break
    }
    set loads [scan_loads $net]
    set flops [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[llength $flops] > 1} {
      lappend chain_faults "chain $chain forks after $length flops"
      break
    }
    if {[llength $flops] == 0} {
      if {[lsearch -exact -index 1 $ports "scan_out\[$chain\]"] < 0} {
        lappend chain_faults "chain $chain ends without its scan output after $length flops"
      } elseif {$last ne "" && [foreign_flop_before $last $domain]} {
        lappend chain_faults "chain $chain ends on synchronizer stage [$last getName]"
      }
      break
    }
    set inst [lindex $flops 0 1]
    if {[dict exists $visited [$inst getName]]} {
      lappend chain_faults "chain $chain loops at [$inst getName]"
      break
    }
    dict set visited [$inst getName] $chain
    if {[clock_port [[$inst findITerm CLK] getNet]] ne $domain} {
      lappend chain_faults "[$inst getName] in chain $chain is not clocked by $domain"
    }
    incr length
    set last $inst
    set net [[$inst findITerm QN] getNet]
  }
  lappend chain_lengths $length
}
set core_lengths [lrange $chain_lengths 0 6]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
set missing 0
foreach inst $scan_flops {
  if {![dict exists $visited [$inst getName]]} {
    incr missing
  }
}
set chained_spares [lmap inst $spare_flops {expr {[dict exists $visited [$inst getName]] ? [$inst getName] : [continue]}}]
verdict "scan chains" [expr {[llength $chain_faults] == 0 && $missing == 0 && [llength $chained_spares] == 0
                             && $spread <= 1 && [llength $scan_flops] > 0}] \
  "lengths $chain_lengths, [llength $scan_flops] scan flops, $missing outside the chains, spread $spread;\
   [llength $spare_flops] spare flops apart, [llength $chained_spares] in a chain [lrange $chained_spares 0 2]; [lrange $chain_faults 0 4]"

set plain_names [lmap inst $plain_flops {$inst getName}]
set unsynchronized [lmap inst $plain_flops {
  expr {[regexp {^DFFASRHQN} [[$inst getMaster] getName]] ? [continue] : [$inst getName]}
}]
verdict "unscanned flops" [expr {[llength $unsynchronized] == 0}] \
  "[llength $plain_flops] flops left without scan, all reset synchronizers: $plain_names"

# =============================================================================
# Supplies, legality and constraints
# =============================================================================

set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
verdict "supply pins" [expr {[llength $floating] == 0}] "[llength $floating] supply pins off their net: [lrange $floating 0 4]"

foreach net {VDD VSS} {
  set connected [expr {![catch {check_power_grid -net $net} message]}]
  verdict "grid $net" $connected [expr {$connected ? "all shapes connected" : $message}]
}

set legal [expr {![catch {check_placement -verbose} message]}]
verdict "placement legal" $legal [expr {$legal ? "check_placement clean" : $message}]

if {$timed} {
  with_output_to_variable setup_report { check_setup -verbose }
  set clean [expr {[string trim $setup_report] eq ""}]
  verdict constraints $clean "check_setup [expr {$clean ? "clean" : [string range $setup_report 0 400]}]"
}

finish_check
