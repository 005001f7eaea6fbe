# =============================================================================
# check_layout_rules.tcl : trunk layers, reserved tracks and padding, routed
# =============================================================================

set platform $::env(PLATFORM_DIR)
source $::env(RULES_DIR)/tracks.tcl
source $::env(RULES_DIR)/padding.tcl
source $::env(RULES_DIR)/layers.tcl
set check_name check_layout_rules
source [file dirname [info script]]/check_common.tcl

# Final DEF unless CHECK_DEF names another
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$::env(BUILD_DIR)/final.def"}]
require_files [list "routed layout" $def_file]
read_layout $def_file

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set routed_nets 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed_nets
  }
}
set routed [expr {$routed_nets > 0}]
puts "check_layout_rules: $def_file, [llength [$block getNets]] nets, $routed_nets routed"

# =============================================================================
# Clock trunks
# =============================================================================

# A trunk is any net of either clock that drives a buffer, an inverter or a
# clock gate's clock pin. Nets that drive only registers and SRAMs are leaves.
set trunks  [dict create]
set leaves  [dict create]
set missing {}
foreach port {clk ring_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend missing $port
    continue
  }
  set pending [list [$bterm getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $trunks [$net getName]] || [dict exists $leaves [$net getName]]} {
      continue
    }
    set stages {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV|CKINV)} $master]
          || ([regexp {^ICG} $master] && [[$iterm getMTerm] getSigType] eq "CLOCK")} {
        lappend stages $inst
      }
    }
    if {[llength $stages] == 0} {
      dict set leaves [$net getName] $port
      continue
    }
    dict set trunks [$net getName] $port
    foreach inst $stages {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}

# Wires below M6 count as pin access when they lie within 1 um of one of the
# net's own pins: the via stack down to a buffer, gate or register pin and
# its short landing jogs. Anything farther is trunk routing on a lower layer.
set lowest_level  [[$tech findLayer [lindex $trunk_layers 0]] getRoutingLevel]
set highest_level [[$tech findLayer [lindex $trunk_layers 1]] getRoutingLevel]
set access_limit  [expr {round(1.0 * $dbu)}]

set access_shapes 0
set access_worst  0
set unrouted  {}
set offenders [dict create]
set farthest  [dict create]
dict for {name port} $trunks {
  set net  [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unrouted $name
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach_wire_shape shape $wire {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set bottom [[$via getBottomLayer] getRoutingLevel]
      set top    [[$via getTopLayer] getRoutingLevel]
      set layer_name [$via getName]
    } else {
      set bottom [[$shape getTechLayer] getRoutingLevel]
      set top    $bottom
      set layer_name [[$shape getTechLayer] getName]
    }
    if {$bottom >= $lowest_level && $top <= $highest_level} {
      continue
    }

    # Distance by which the nearest pin must grow to cover the shape
    set reach inf
    foreach pin $pins {
      lassign $pin low_x low_y high_x high_y
      set grow [expr {max(0, $low_x - [$shape xMin], [$shape xMax] - $high_x,
                          $low_y - [$shape yMin], [$shape yMax] - $high_y)}]
      set reach [expr {min($reach, $grow)}]
    }
    if {$top <= $highest_level && $reach <= $access_limit} {
      incr access_shapes
      set access_worst [expr {max($access_worst, $reach)}]
      continue
    }
    dict lappend offenders $name $layer_name
    set previous [expr {[dict exists $farthest $name] ? [dict get $farthest $name] : 0}]
    dict set farthest $name [expr {max($previous, $reach)}]
  }
}

set counts {}
foreach port {clk ring_clk} {
  lappend counts "$port [llength [lsearch -all -exact [dict values $trunks] $port]]"
}
set faults {}
dict for {name layers} $offenders {
  lappend faults [format "%s, %d on %s, up to %.2f um from a pin" $name [llength $layers] [lsort -unique $layers] \
    [expr {double([dict get $farthest $name]) / $dbu}]]
}
set detail [format "%s; %d trunk nets (%s) and %d leaf nets; %d wires and vias below %s within %.1f um of a pin taken as pin access, farthest %.3f um; trunks with wires elsewhere below %s or above %s: %s" \
  [expr {$routed ? "routed" : "NOT ROUTED"}] [dict size $trunks] [join $counts ", "] [dict size $leaves] \
  $access_shapes [lindex $trunk_layers 0] [expr {double($access_limit) / $dbu}] \
  [expr {double($access_worst) / $dbu}] [lindex $trunk_layers 0] [lindex $trunk_layers 1] \
  [expr {[dict size $offenders] ? "[dict size $offenders], [join [lrange $faults 0 4] {; }]" : "none"}]]
if {[llength $unrouted] > 0} {
  append detail "; unrouted trunks: [llength $unrouted], [lrange $unrouted 0 4]"
}
if {[llength $missing] > 0} {
  append detail "; no clock port $missing"
}
set ok [expr {$routed && [dict size $trunks] > 0 && [llength $missing] == 0 && [llength $unrouted] == 0
              && [dict size $offenders] == 0}]
verdict "clock trunks on [join $trunk_layers -]" $ok $detail

# =============================================================================
# Reserved tracks
# =============================================================================

# A shape is on a reserved track when it reaches into the width of a wire
# centred on that track.
set layer  [$tech findLayer $reserved_layer]
set half   [expr {[$layer getWidth] / 2}]
set pitch  [expr {round($reserved_pitch * $dbu)}]
if {$reserved_direction eq "VERTICAL"} {
  set origin [expr {[$die xMin] + round($reserved_offset * $dbu)}]
} else {
  set origin [expr {[$die yMin] + round($reserved_offset * $dbu)}]
}

proc reserved_track {low high} {
  global pitch origin half reserved_period reserved_index
  set first [expr {int(ceil(double($low - $half - $origin) / $pitch))}]
  set last  [expr {int(floor(double($high + $half - $origin) / $pitch))}]
  for {set index $first} {$index <= $last} {incr index} {
    if {$index % $reserved_period == $reserved_index} {
      return $index
    }
  }
  return ""
}

set examined 0
set hits [dict create]
foreach entry [layer_boxes $layer] {
  lassign $entry owner x0 y0 x1 y1
  incr examined
  set track [expr {$reserved_direction eq "VERTICAL" ? [reserved_track $x0 $x1] : [reserved_track $y0 $y1]}]
  if {$track ne ""} {
    dict lappend hits $owner $track
  }
}

set listed {}
dict for {name tracks} $hits {
  set track [lindex $tracks 0]
  lappend listed [format "%s on track %d at %.3f um" $name $track [expr {double($origin + $track * $pitch) / $dbu}]]
}
verdict "reserved $reserved_layer tracks empty" [expr {$routed && [dict size $hits] == 0}] \
  [format "%s; %d %s shapes of wires, vias, supply straps and pins; reserved: every %dth track from %.3f um at %.3f um pitch; nets or pins on them: %s" \
    [expr {$routed ? "routed" : "NOT ROUTED"}] $examined $reserved_layer $reserved_period \
    [expr {double($origin + $reserved_index * $pitch) / $dbu}] [expr {double($pitch) / $dbu}] \
    [expr {[dict size $hits] ? "[dict size $hits], [join [lrange $listed 0 4] {; }]" : "none"}]]

# =============================================================================
# Padding
# =============================================================================

# Only logic cells count as neighbours. Fill, decap and tap cells may stand
# in a padding site, because they have no signal pins to reach.
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
set site_width 0
if {[llength [$block getRows]] > 0} {
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
}
set padding [expr {$padding_sites * $site_width}]

set rows [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set logic  [expr {[string match CORE* [$master getType]] && [$master getType] ni $physical_types}]
  set dense  [expr {[$master getName] in $padding_masters}]
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $logic $dense [$inst getName]]
}

set dense_cells 0
set physical_in_padding 0
set crowded {}
dict for {y entries} $rows {
  set entries [lsort -integer -index 0 $entries]
  set count [llength $entries]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $entries $index] low high logic dense name
    if {!$dense} {
      continue
    }
    incr dense_cells

    # Every cell reaching into either padding site
    set neighbours {}
    for {set other [expr {$index - 1}]} {$other >= 0} {incr other -1} {
      lassign [lindex $entries $other] other_low other_high
      if {$other_high <= $low - $padding} {
        break
      }
      lappend neighbours [lindex $entries $other]
    }
    for {set other [expr {$index + 1}]} {$other < $count} {incr other} {
      lassign [lindex $entries $other] other_low
      if {$other_low >= $high + $padding} {
        break
      }
      lappend neighbours [lindex $entries $other]
    }
    foreach neighbour $neighbours {
      lassign $neighbour - - other_logic - other_name
      if {$other_logic} {
        lappend crowded "$name $other_name"
      } else {
        incr physical_in_padding
      }
    }
  }
}
verdict padding [expr {$site_width > 0 && $dense_cells > 0 && [llength $crowded] == 0}] \
  [format "%d cells with five or more signal pins, %d site each side; fill, decap or tap cells in a padding site: %d; logic cells in one: %s" \
    $dense_cells $padding_sites $physical_in_padding \
    [expr {[llength $crowded] ? "[llength $crowded], [join [lrange $crowded 0 4] {; }]" : "none"}]]

finish_check
