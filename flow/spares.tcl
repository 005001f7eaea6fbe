# =============================================================================
# spares.tcl : spare cell clusters between the scan stitch and legalization
# =============================================================================
#
# Starts from a stitched database (SPARE_START) and adds clusters of spare
# cells on a staggered grid over the logic, as the specification's Section
# 19 gives: the same mix in every cluster, every input tied low by a tie
# cell of the cluster, no output connected, the flops' clock pins on clk.
# The stage stands after the stitch, which takes every scan flop it finds,
# and before legalization, which places the spares with the logic.

set build_dir $::env(BUILD_DIR)
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(SPARE_START)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Plan (Section 19.2 to 19.5)
# =============================================================================

# Grid: lattice points R apart in y, 2R apart in x, every other row shifted
# by R, so that each point serves a diamond of Manhattan radius R.
set radius_um    15.0
# A lattice point whose diamond holds at least min_cells logic cells gets a
# cluster; one with fewer gets one only if some of its cells lie further
# than reach_um from every cluster of the first kind.
set min_cells    100
set reach_um     16.0
# Keep-outs stand this far from a cluster's anchor, so that legalization
# leaves the cluster outside them
set margin_um    3.0
# Inputs on one tie cell
set tie_fanout   16
set flavor       R

# kind  cell        count
set mix {
  inv   INVx2       2
  buf   BUFx2       1
  and2  AND2x2      2
  and4  AND4x1      2
  or2   OR2x2       2
  or4   OR4x1       1
  nand2 NAND2x1     1
  nand4 NAND4xp75   1
  nor2  NOR2x1      1
  nor4  NOR4xp75    1
  aoi22 AOI22x1     1
  oai22 OAI22x1     1
  xor2  XOR2x2      1
  xnor2 XNOR2x2     1
  flop  SDFHx1      2
  tiehi TIEHIx1     1
}
set tielo_cell TIELOx1

proc master_of {cell} {
  global db flavor
  set master [$db findMaster ${cell}_ASAP7_75t_$flavor]
  if {$master eq "NULL"} {
    error "spares: no cell ${cell}_ASAP7_75t_$flavor"
  }
  return $master
}

# =============================================================================
# Logic cells and keep-outs
# =============================================================================

set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]

# SRAMs with their 1 um halo, and every placement blockage (the channels)
set keep_outs {}
set halo [expr {round(1.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
# A channel's blockage ends at its SRAMs' outer edges; the rows between
# those and the core's edge are reached only through the channel, so the
# channel reaches the core's edge there
set edge [expr {round(3.0 * $dbu)}]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set y1 [expr {[$box yMin] - $core_ly <= $edge ? $core_ly : [$box yMin]}]
  set y2 [expr {$core_uy - [$box yMax] <= $edge ? $core_uy : [$box yMax]}]
  lappend keep_outs [list [$box xMin] $y1 [$box xMax] $y2]
}

proc kept_out {x y margin} {
  global keep_outs
  foreach box $keep_outs {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 - $margin && $x <= $x2 + $margin && $y >= $y1 - $margin && $y <= $y2 + $margin} {
      return 1
    }
  }
  return 0
}

# Logic cells: every standard cell with a function (no taps or fill)
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [expr {[$master getWidth] * [$master getHeight]}]]
}
if {[llength $logic] == 0} {
  error "spares: no logic cells in [file tail $::env(SPARE_START)]"
}

# Legalization gives every port but the clocks a buffer beside its pin: each
# such pin counts as a logic cell of a BUFx2's size
set port_buffer [[$db findMaster BUFx2_ASAP7_75t_R] getWidth]
set port_buffer [expr {$port_buffer * [[$db findMaster BUFx2_ASAP7_75t_R] getHeight]}]
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getName] in {clk ring_clk} || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [expr {max($core_lx, min($core_ux, ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max($core_ly, min($core_uy, ([$box yMin] + [$box yMax]) / 2))}]
    lappend logic [list $x $y $port_buffer]
    incr ports
    break
  }
}

# =============================================================================
# Cluster places
# =============================================================================

# Lattice points over the core, and each logic cell assigned to its nearest
# point by Manhattan distance (the point's diamond)
set radius [expr {round($radius_um * $dbu)}]
# The lattice reaches one point beyond the core on each side, so that the
# cells along the edges have a point within reach.
set points {}
for {set row -1} {$core_ly + $row * $radius <= $core_uy + $radius} {incr row} {
  set y [expr {$core_ly + $row * $radius}]
  for {set x [expr {$core_lx + (($row + 2) % 2) * $radius - 2 * $radius}]} {$x <= $core_ux + 2 * $radius} \
      {incr x [expr {2 * $radius}]} {
    lappend points [list $x $y]
  }
}

proc nearest_point {x y} {
  global points radius
  # The nearest point lies among those of the rows and columns around
  set best -1
  set best_distance 0
  set index 0
  foreach point $points {
    lassign $point px py
    if {abs($py - $y) <= 2 * $radius && abs($px - $x) <= 3 * $radius} {
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    incr index
  }
  return $best
}

set members [dict create]
foreach cell $logic {
  lassign $cell x y area
  dict lappend members [nearest_point $x $y] $cell
}

# A cluster stands at the logic cell nearest to its lattice point that is at
# least margin_um from every keep-out, so that it lies where logic may stand
set margin [expr {round($margin_um * $dbu)}]
proc anchor_of {cells point} {
  global margin
  lassign $point px py
  set best ""
  set best_distance 0
  foreach cell $cells {
    lassign $cell x y
    if {[kept_out $x $y $margin]} {
      continue
    }
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $x $y]
      set best_distance $distance
    }
  }
  return $best
}

# First the points with min_cells or more, then those of the others that
# hold a cell beyond reach of every cluster so far, fullest first
set reach [expr {round($reach_um * $dbu)}]
proc beyond_reach {cells anchors} {
  global reach
  foreach cell $cells {
    lassign $cell x y
    set near 0
    foreach anchor $anchors {
      if {abs($x - [lindex $anchor 0]) + abs($y - [lindex $anchor 1]) <= $reach} {
        set near 1
        break
      }
    }
    if {!$near} {
      return 1
    }
  }
  return 0
}

set anchors {}
set placed {}
set sparse {}
set plan [open $build_dir/spare_plan.txt w]
puts $plan "# Written by flow/spares.tcl: lattice point (um), logic cells in its diamond,"
puts $plan "# cluster anchor (um) or none, and the pass that placed it"
foreach index [lsort -integer [dict keys $members]] {
  set cells [dict get $members $index]
  if {[llength $cells] >= $min_cells} {
    set anchor [anchor_of $cells [lindex $points $index]]
    if {$anchor ne ""} {
      lappend anchors $anchor
      lappend placed [list $index $anchor first]
      continue
    }
  }
  lappend sparse [list $index [llength $cells]]
}
foreach entry [lsort -integer -decreasing -index 1 $sparse] {
  set index [lindex $entry 0]
  set cells [dict get $members $index]
  set anchor ""
  if {[beyond_reach $cells $anchors]} {
    set anchor [anchor_of $cells [lindex $points $index]]
  }
  if {$anchor ne ""} {
    lappend anchors $anchor
    lappend placed [list $index $anchor second]
  } else {
    lappend placed [list $index {} none]
  }
}
foreach entry [lsort -integer -index 0 $placed] {
  lassign $entry index anchor pass
  lassign [lindex $points $index] px py
  set where [expr {$anchor eq "" ? "       .        ." : [format "%8.3f %8.3f" \
    [expr {double([lindex $anchor 0]) / $dbu}] [expr {double([lindex $anchor 1]) / $dbu}]]}]
  puts $plan [format "%8.3f %8.3f %6d %s %s" [expr {double($px) / $dbu}] [expr {double($py) / $dbu}] \
    [llength [dict get $members $index]] $where $pass]
}
close $plan

# =============================================================================
# Cells, ties and clock
# =============================================================================

# Row of a y coordinate, for the orientation
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set site_width [[[lindex $rows 0] getSite] getWidth]
proc row_at {y} {
  global rows
  foreach row $rows {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  return ""
}

set clk_net [[$block findBTerm clk] getNet]
if {$clk_net eq "NULL"} {
  error "spares: port clk has no net"
}

set total_area 0.0
set cluster 0
foreach anchor $anchors {
  lassign $anchor ax ay
  set tag [format "spare_c%02d" $cluster]

  # The cluster's cells, widest first, in three rows around the anchor
  set cells {}
  foreach {kind cell count} $mix {
    for {set n 0} {$n < $count} {incr n} {
      lappend cells [list ${tag}_${kind}_$n [master_of $cell] $kind]
    }
  }
  set inputs 0
  foreach entry $cells {
    lassign $entry name master kind
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ne "CLK"} {
        incr inputs
      }
    }
  }
  set ties [expr {($inputs + $tie_fanout - 1) / $tie_fanout}]
  for {set n 0} {$n < $ties} {incr n} {
    lappend cells [list ${tag}_tielo_$n [master_of $tielo_cell] tielo]
  }
  set cells [lsort -decreasing -integer -index 3 [lmap entry $cells {
    concat $entry [[lindex $entry 1] getWidth]
  }]]

  set fill {0 0 0}
  set instances {}
  foreach entry $cells {
    lassign $entry name master kind width
    set lane [lsearch -exact $fill [tcl::mathfunc::min {*}$fill]]
    lset fill $lane [expr {[lindex $fill $lane] + $width}]
    set instance [odb::dbInst_create $block $master $name]
    lappend instances [list $instance $kind $lane [expr {[lindex $fill $lane] - $width}]]
    set total_area [expr {$total_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  foreach entry $instances {
    lassign $entry instance kind lane offset
    set x [expr {$ax - [lindex $fill $lane] / 2 + $offset}]
    set y [expr {$ay + ($lane - 1) * $row_height}]
    set x [expr {$core_lx + (($x - $core_lx) / $site_width) * $site_width}]
    set y [expr {$core_ly + (($y - $core_ly) / $row_height) * $row_height}]
    set x [expr {max($core_lx, min($x, $core_ux - [[$instance getMaster] getWidth]))}]
    set y [expr {max($core_ly, min($y, $core_uy - $row_height))}]
    set row [row_at [expr {$y + $row_height / 2}]]
    $instance setOrient [expr {$row eq "" ? "R0" : [$row getOrient]}]
    $instance setLocation $x $y
    $instance setPlacementStatus PLACED
  }

  # Power pins follow the block's global connections at the next stage;
  # signal inputs go to the cluster's tie-low cells, tie_fanout each
  set lows [lmap entry $instances {expr {[lindex $entry 1] eq "tielo" ? [lindex $entry 0] : [continue]}}]
  set tie_nets {}
  foreach low $lows {
    set net [odb::dbNet_create $block "[$low getName]_net"]
    [$low findITerm L] connect $net
    lappend tie_nets $net
  }
  set pin 0
  foreach entry $instances {
    lassign $entry instance kind
    if {$kind in {tielo tiehi}} {
      continue
    }
    foreach iterm [$instance getITerms] {
      set mterm [$iterm getMTerm]
      # A clock pin's type is CLOCK, a data pin's SIGNAL
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {[$mterm getName] eq "CLK"} {
        $iterm connect $clk_net
        continue
      }
      $iterm connect [lindex $tie_nets [expr {$pin / $tie_fanout}]]
      incr pin
    }
  }

  # Gates, ties and tie nets are held from every repair once connected;
  # flops stay free, since the clock tree builder stops on a dont_touch
  # register
  foreach entry $instances {
    lassign $entry instance kind
    if {$kind ne "flop"} {
      $instance setDoNotTouch 1
    }
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  incr cluster
}

# Supplies of the new cells, by the block's global connections
global_connect

puts [format "spares: %d clusters on a %.1f um staggered grid, %.2f um2 of spare cells" \
  $cluster $radius_um $total_area]

write_db $build_dir/spares.odb
