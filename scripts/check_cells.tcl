# =============================================================================
# check_cells.tcl : SLVT share and utilization of the final layout
# =============================================================================

set platform  $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
set check_name check_cells
source [file dirname [info script]]/check_common.tcl

# Final DEF unless CHECK_DEF names another; the synthesized netlist gives the
# starting area
set def_file     [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/final.def"}]
set netlist_file [expr {[info exists ::env(CHECK_NETLIST)] ? $::env(CHECK_NETLIST) : "$build_dir/synth.v"}]
require_files [list "final layout" $def_file "synthesized netlist" $netlist_file]
read_layout $def_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set square_um [expr {double($dbu) * $dbu}]

# =============================================================================
# Cells by kind
# =============================================================================

# Fill, decap and tap cells have no logic function and are left out of the
# logic cells. Taps are RVT, so leaving them out raises the SLVT share.
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
set logic_cells    0
set logic_area     0.0
set physical_area  0.0
set macro_area     0.0
set macros         0
set flavors [dict create L 0 R 0 SL 0 other 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getArea] / $square_um}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in $physical_types || ![string match CORE* [$master getType]]} {
    set physical_area [expr {$physical_area + $area}]
  } else {
    incr logic_cells
    set logic_area [expr {$logic_area + $area}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
      dict incr flavors $flavor
    } else {
      dict incr flavors other
    }
  }
}

# =============================================================================
# SLVT share
# =============================================================================

set slvt_share [expr {$logic_cells ? 100.0 * [dict get $flavors SL] / $logic_cells : 0.0}]
verdict "SLVT share" [expr {$logic_cells > 0 && $slvt_share <= 32.0}] \
  [format "%d of %d logic cells SLVT, %.1f%% (32 at most); LVT %d, RVT %d, other %d" \
    [dict get $flavors SL] $logic_cells $slvt_share [dict get $flavors L] [dict get $flavors R] \
    [dict get $flavors other]]

# =============================================================================
# Outline
# =============================================================================

set die         [$block getDieArea]
set die_width   [expr {double([$die dx]) / $dbu}]
set die_height  [expr {double([$die dy]) / $dbu}]
set ratio       [expr {$die_height > 0 ? $die_width / $die_height : 0.0}]
verdict outline [expr {abs($ratio - 1.5) <= 0.02}] \
  [format "die %.3f x %.3f um, width over height %.3f (1.5, long axis east-west)" $die_width $die_height $ratio]

set core        [$block getCoreArea]
set core_width  [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set core_area   [expr {$core_width * $core_height}]

# =============================================================================
# Utilization
# =============================================================================

# The outline was sized for the scan-inserted netlist at 46%, with each flop
# counted at its scan twin's size; the synthesized netlist is read again to
# get that area.
set db [ord::get_db]
set start_area 0.0
set start_cells 0
set masters [dict create]
set file [open $netlist_file]
while {[gets $file line] >= 0} {
  if {![regexp {^\s*([A-Za-z0-9_]+)\s+\S+\s*\($} $line -> name]} {
    continue
  }
  if {![dict exists $masters $name]} {
    set master [$db findMaster $name]
    if {$master ne "NULL" && [regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $name -> drive flavor]} {
      set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    }
    dict set masters $name [expr {$master eq "NULL" ? "" : [$master getArea] / $square_um}]
  }
  set area [dict get $masters $name]
  if {$area ne ""} {
    incr start_cells
    set start_area [expr {$start_area + $area}]
  }
}
close $file

set start [expr {$core_area > 0 ? 100.0 * $start_area / $core_area : 0.0}]
verdict "starting utilization" [expr {$start_cells > 0 && abs($start - 46.0) <= 0.5}] \
  [format "%d synthesized cells and SRAMs, %.1f um2 over %.1f um2 of core, %.1f%% (46)" \
    $start_cells $start_area $core_area $start]

# The requirements bound only the start. The final figure is held to the
# placed design's band, 46 to 56%, so that growth after placement shows.
set final [expr {$core_area > 0 ? 100.0 * ($logic_area + $macro_area) / $core_area : 0.0}]
set with_physical [expr {$core_area > 0 ? 100.0 * ($logic_area + $macro_area + $physical_area) / $core_area : 0.0}]
verdict "final utilization" [expr {$final >= 46.0 && $final <= 56.0}] \
  [format "%d logic cells %.1f um2 and %d SRAMs %.1f um2 over the core, %.1f%% (46 to 56), %+.1f points on the start; %.1f%% with fill, decap and taps" \
    $logic_cells $logic_area $macros $macro_area $final [expr {$final - $start}] $with_physical]

finish_check
