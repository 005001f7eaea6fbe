# =============================================================================
# check_spares.tcl : spare cells of release 2.1 against the specification
# =============================================================================
#
# Reads the routed database (BUILD_DIR/final.odb), or the database that
# CHECK_ODB names (the legalized one in CI, or a bad case), and judges the
# spare cells by the specification's Section 19: count and area, the mix of
# each cluster, ties, unconnected outputs, the flops' clocks and chains,
# fixed places outside the keep-outs, dont_touch, and the largest distance
# from a logic cell to the nearest spare of each kind.

set build_dir $::env(BUILD_DIR)
set check_name check_spares
source [file dirname [info script]]/check_common.tcl

set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/final.odb"}]
require_files [list "database" $odb_file]
read_db $odb_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# The specification's figures (Section 19)
# =============================================================================

# The specification's table, kept apart from the spare stage's own on
# purpose: a change to the stage's mix must fail here until Section 19.3
# changes too.
# kind  cell of the kit (RVT)  count in each cluster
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
  tielo TIELOx1     4
}
set clusters_expected $::env(SPARE_CLUSTERS)
set area_min      86.60
set area_max      173.20
set tie_fanout    16
set distance_max  20.0
set channel_depth 44.0

set kinds  [dict create]
set counts [dict create]
foreach {kind cell count} $mix {
  dict set kinds  $kind ${cell}_ASAP7_75t_R
  dict set counts $kind $count
}

# =============================================================================
# Spares by cluster
# =============================================================================

set spares  {}
set by_cluster [dict create]
set misnamed {}
set area 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  lappend spares $inst
  set master [[$inst getMaster] getName]
  set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
  if {![regexp {^spare_c([0-9]+)_([a-z0-9]+)_([0-9]+)$} $name -> cluster kind index]
      || ![dict exists $kinds $kind] || [dict get $kinds $kind] ne $master} {
    lappend misnamed "$name ($master)"
    continue
  }
  dict lappend by_cluster [scan $cluster %d] [list $inst $kind]
}
set cluster_ids [lsort -integer [dict keys $by_cluster]]
set contiguous [expr {$cluster_ids eq [lmap index $cluster_ids {expr {[lsearch -exact $cluster_ids $index]}}]}]
verdict "spare count" [expr {[llength $cluster_ids] == $clusters_expected && $contiguous && [llength $misnamed] == 0
                             && $area >= $area_min && $area <= $area_max}] \
  [format "%d spare cells in %d clusters (%d), numbered %s; %.2f um2 (%.2f to %.2f); not of the mix: %s" \
    [llength $spares] [llength $cluster_ids] $clusters_expected [expr {$contiguous ? "in order" : "with gaps"}] \
    $area $area_min $area_max [lrange $misnamed 0 4]]

set wrong_mix {}
foreach cluster $cluster_ids {
  set found [dict create]
  foreach entry [dict get $by_cluster $cluster] {
    dict incr found [lindex $entry 1]
  }
  foreach kind [dict keys $counts] {
    set have [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
    if {$have != [dict get $counts $kind]} {
      lappend wrong_mix "cluster $cluster $kind $have of [dict get $counts $kind]"
    }
  }
}
verdict "cluster mix" [expr {[llength $cluster_ids] > 0 && [llength $wrong_mix] == 0}] \
  "[llength $cluster_ids] clusters, [llength $wrong_mix] kinds off the mix: [lrange $wrong_mix 0 4]"

# =============================================================================
# Ties, outputs, flops
# =============================================================================

proc cluster_of {inst} {
  regexp {^spare_c([0-9]+)_} [$inst getName] -> cluster
  return $cluster
}

set untied {}
set crowded {}
set driven {}
set flop_faults {}
set tie_nets [dict create]
set flops 0
foreach inst $spares {
  set kind [expr {[regexp {^spare_c[0-9]+_([a-z0-9]+)_} [$inst getName] -> kind] ? $kind : ""}]
  set cluster [cluster_of $inst]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    # A clock pin's type is CLOCK, a data pin's SIGNAL
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin "[$inst getName]/[$mterm getName]"
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {$kind eq "tielo"} {
        continue
      }
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        lappend driven $pin
      }
      continue
    }
    if {$kind eq "flop" && [$mterm getName] eq "CLK"} {
      continue
    }
    # A data, scan-in or scan-enable input: on a tie-low of its own cluster
    set tie ""
    if {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
          if {[string match spare_c*_tielo_* [$driver getName]] && [cluster_of $driver] eq $cluster} {
            set tie [$driver getName]
          }
        }
      }
    }
    if {$tie eq ""} {
      lappend untied $pin
    } else {
      dict set tie_nets [$net getName] $net
    }
  }
  if {$kind eq "flop"} {
    incr flops
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || [clock_port $clock 0] ne "clk"} {
      lappend flop_faults "[$inst getName]/CLK not on clk's ungated tree"
    }
    set si [[$inst findITerm SI] getNet]
    set qn [[$inst findITerm QN] getNet]
    if {$qn ne "NULL" && [llength [$qn getITerms]] > 1} {
      lappend flop_faults "[$inst getName] drives [expr {[llength [$qn getITerms]] - 1}] pins"
    }
    if {$si eq "NULL"} {
      lappend flop_faults "[$inst getName]/SI open"
    }
  }
}
foreach name [dict keys $tie_nets] {
  set net [dict get $tie_nets $name]
  set loads [expr {[llength [$net getITerms]] - 1}]
  set foreign [lmap iterm [$net getITerms] {
    expr {[string match spare_* [[$iterm getInst] getName]] ? [continue] : [[$iterm getInst] getName]}
  }]
  if {$loads > $tie_fanout || [llength $foreign] > 0} {
    lappend crowded "$name $loads loads, others: [lrange $foreign 0 2]"
  }
}
verdict "spare ties" [expr {[llength $spares] > 0 && [llength $untied] == 0 && [llength $crowded] == 0}] \
  "[dict size $tie_nets] tie nets of at most $tie_fanout spare inputs each; [llength $untied] inputs untied: [lrange $untied 0 4]; over the fanout or shared: [lrange $crowded 0 2]"
verdict "spare outputs" [expr {[llength $spares] > 0 && [llength $driven] == 0}] \
  "[llength $driven] spare outputs connected: [lrange $driven 0 4]"
verdict "spare flops" [expr {$flops > 0 && [llength $flop_faults] == 0}] \
  "$flops flops, scan input tied, output open, clock on clk's ungated tree; faults: [lrange $flop_faults 0 4]"

# =============================================================================
# Places and holds
# =============================================================================

set keep_outs {}
set halo [expr {round(1.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_outs [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
# A channel's blockage ends at its SRAMs' outer edges; the rows between
# those and the core's edge are reached only through the channel, so the
# channel reaches the core's edge there
set core [$block getCoreArea]
set edge [expr {round(3.0 * $dbu)}]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set y1 [expr {[$box yMin] - [$core yMin] <= $edge ? [$core yMin] : [$box yMin]}]
  set y2 [expr {[$core yMax] - [$box yMax] <= $edge ? [$core yMax] : [$box yMax]}]
  lappend keep_outs [list channel [$box xMin] $y1 [$box xMax] $y2]
}
set loose {}
set inside {}
set held {}
foreach inst $spares {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend loose "[$inst getName] [$inst getPlacementStatus]"
  }
  set box [$inst getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out owner x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      lappend inside "[$inst getName] in $owner"
    }
  }
  set flop [string match spare_c*_flop_* [$inst getName]]
  if {[$inst isDoNotTouch] == $flop} {
    lappend held "[$inst getName] dont_touch [$inst isDoNotTouch]"
  }
}
verdict "spare places" [expr {[llength $spares] > 0 && [llength $loose] == 0 && [llength $inside] == 0}] \
  "[llength $loose] not fixed: [lrange $loose 0 2]; [llength $inside] in an SRAM halo or blockage: [lrange $inside 0 2]"
verdict "spare dont_touch" [expr {[llength $spares] > 0 && [llength $held] == 0}] \
  "gates and ties dont_touch, flops free; [llength $held] otherwise: [lrange $held 0 4]"

# =============================================================================
# Distance from the logic to the nearest spare of each kind
# =============================================================================

# Manhattan distance between cell centres. Each cell's bound through the
# nearest cluster (distance to the cluster's centre plus the cluster's
# spread) settles most cells; the others are measured to every spare.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set spare_places [dict create]
foreach kind [dict keys $counts] {
  dict set spare_places $kind {}
}
# Only a cluster that holds every kind bounds the distance to each kind
set cluster_boxes {}
foreach cluster $cluster_ids {
  if {[lsearch -glob $wrong_mix "cluster $cluster *"] >= 0} {
    continue
  }
  set points [lmap entry [dict get $by_cluster $cluster] {centre [lindex $entry 0]}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set spread 0
  foreach point $points {
    set spread [expr {max($spread, abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy))}]
  }
  lappend cluster_boxes [list $cx $cy $spread]
  foreach entry [dict get $by_cluster $cluster] {
    lassign $entry inst kind
    dict lappend spare_places $kind [centre $inst]
  }
}

# Logic cells outside the keep-outs are held to distance_max; the buffers
# that legalization may put into the SRAM channels are held to the channel's
# depth more (Section 19.4)
set logic {}
set channel_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]
      || [regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
    continue
  }
  lassign [centre $inst] x y
  set bound [expr {1 << 40}]
  foreach box $cluster_boxes {
    lassign $box cx cy spread
    set through [expr {abs($x - $cx) + abs($y - $cy) + $spread}]
    if {$through < $bound} {
      set bound $through
    }
  }
  set kept 0
  foreach keep_out $keep_outs {
    lassign $keep_out owner x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      set kept 1
      break
    }
  }
  if {$kept} {
    lappend channel_cells [list [$inst getName] $x $y $bound]
  } else {
    lappend logic [list [$inst getName] $x $y $bound]
  }
}

# The largest distance from the cells to the nearest spare of each kind, as
# {kind {distance cell}}, and the number of cells measured to every spare
proc largest_distances {cells} {
  global counts spare_places
  set worst [dict create]
  foreach kind [dict keys $counts] {
    dict set worst $kind {0 {}}
  }
  set measured 0
  foreach cell [lsort -integer -decreasing -index 3 $cells] {
    lassign $cell name x y bound
    # No kind can be further than the bound: stop once every kind's worst
    # so far is at least the bound of the cells left
    set open 0
    foreach kind [dict keys $counts] {
      if {[lindex [dict get $worst $kind] 0] < $bound} {
        set open 1
      }
    }
    if {!$open} {
      break
    }
    incr measured
    foreach kind [dict keys $counts] {
      set nearest -1
      foreach place [dict get $spare_places $kind] {
        set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
        if {$nearest < 0 || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest < 0 || $nearest > [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list [expr {$nearest < 0 ? 1 << 40 : $nearest}] $name]
      }
    }
  }
  return [list $worst $measured]
}

proc distance_verdict {name cells limit_um} {
  global dbu counts cluster_ids
  lassign [largest_distances $cells] worst measured
  set limit [expr {round($limit_um * $dbu)}]
  set far {}
  set largest 0
  foreach kind [dict keys $counts] {
    lassign [dict get $worst $kind] distance cell
    set largest [expr {max($largest, $distance)}]
    if {$distance > $limit} {
      lappend far [format "%s %.2f um from %s" $kind [expr {double($distance) / $dbu}] $cell]
    }
  }
  set by_kind [lmap kind [dict keys $counts] {
    format "%s %.1f" $kind [expr {double([lindex [dict get $worst $kind] 0]) / $dbu}]
  }]
  verdict $name [expr {[llength $cluster_ids] > 0 && [llength $far] == 0}] \
    [format "largest distance from %d cells to the nearest spare of a kind %.2f um (%.1f at most; %d cells measured to every spare); over: %s; by kind: %s" \
      [llength $cells] [expr {double($largest) / $dbu}] $limit_um $measured [lrange $far 0 4] [join $by_kind ", "]]
}

if {[llength $logic] == 0} {
  verdict "spare distance" 0 "no logic cells outside the keep-outs"
} else {
  distance_verdict "spare distance" $logic $distance_max
}
distance_verdict "spare distance in channels" $channel_cells [expr {$distance_max + $channel_depth}]

finish_check
