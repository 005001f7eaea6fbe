# =============================================================================
# power_report.tcl : routed design power at one corner
# =============================================================================

set build_dir     $::env(BUILD_DIR)
set corner        $::env(POWER_CORNER)
set activity_file $::env(POWER_ACTIVITY)
set report_file   $::env(POWER_REPORT)

if {$corner ni {SS TT FF}} {
  puts "FAIL power: unknown corner $corner"
  exit 1
}
foreach file [list $build_dir/final.odb $build_dir/final.spef $activity_file] {
  if {![file readable $file]} {
    puts "FAIL power: no $file"
    exit 1
  }
}

# Corner, layout and func constraints
set ::env(VIEW_CORNER) $corner
source $::env(FLOW_DIR)/libraries.tcl
read_db $build_dir/final.odb
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# =============================================================================
# Workload activity
# =============================================================================

# Every command of the file must find its pin or port, so the commands are
# counted against the pins that come back annotated.
set commands 0
set window ""
set file [open $activity_file]
while {[gets $file line] >= 0} {
  if {[string match set_power_activity* $line]} {
    incr commands
  } elseif {[regexp {^# Window: (.*)$} $line -> text]} {
    set window $text
  }
}
close $file
source $activity_file

with_output_to_variable annotation {report_activity_annotation}
if {![regexp {input\s+([0-9]+)} $annotation -> ports] || ![regexp {user\s+([0-9]+)} $annotation -> pins]
    || $ports + $pins != $commands || $window eq ""} {
  puts "FAIL power: $commands activity commands, annotation report:\n$annotation"
  exit 1
}
puts "annotated: $pins pins and $ports input ports"
report_power

# =============================================================================
# Power by part
# =============================================================================

set scene [sta::cmd_scene]
proc milliwatts {values} {
  set result {}
  foreach value $values {
    lappend result [expr {1000.0 * $value}]
  }
  return $result
}

# Internal, switching, leakage, total
set design [milliwatts [lrange [sta::design_power $scene] 0 3]]
if {[lindex $design 3] <= 0.0} {
  puts "FAIL power: no design power"
  exit 1
}

set sram {0.0 0.0 0.0 0.0}
set srams 0
foreach cell [get_cells -filter "ref_name == fakeram7_256x34" *] {
  set sram [lmap sum $sram part [milliwatts [lrange [sta::instance_power $cell $scene] 0 3]] {expr {$sum + $part}}]
  incr srams
}
if {$srams != 8} {
  puts "FAIL power: $srams SRAMs found, 8 expected"
  exit 1
}
set logic [lmap whole $design part $sram {expr {$whole - $part}}]

# =============================================================================
# Leakage by flavor
# =============================================================================

# Fill, decap and tap cells have no Liberty power and are left out.
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
set flavors {R RVT L LVT SL SLVT}
set cells   [dict create R 0 L 0 SL 0]
set leakage [dict create R 0.0 L 0.0 SL 0.0]
set other   0
foreach cell [get_cells *] {
  set master [[sta::sta_to_db_inst $cell] getMaster]
  if {[$master isBlock] || [$master getType] in $physical_types} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
    incr other
    continue
  }
  dict incr cells $flavor
  dict set leakage $flavor [expr {[dict get $leakage $flavor] + 1000.0 * [lindex [sta::instance_power $cell $scene] 2]}]
}

# The flavors and the SRAMs must account for the whole leakage.
set flavor_leakage [tcl::mathop::+ {*}[dict values $leakage]]
set unexplained [expr {[lindex $design 2] - [lindex $sram 2] - $flavor_leakage}]
if {$other > 0 || abs($unexplained) > 1e-3 * [lindex $design 2]} {
  puts [format "FAIL power: %d cells of no flavor, %.4f mW of leakage unexplained" $other $unexplained]
  exit 1
}

# =============================================================================
# Report
# =============================================================================

set report [open $report_file w]
set layout [file join [file tail [file dirname $build_dir]] [file tail $build_dir]]
puts $report "power at $corner of the routed layout in $layout, func mode, mW"
puts $report "activity: workload, $window"
puts $report "annotated: $pins register and SRAM output pins, $ports input ports"
puts $report "other nets: activity propagated by OpenSTA from the annotated pins"
puts $report "SRAM figures are estimates from the kit's abstract SRAM view, the same at every corner"
puts $report ""
puts $report [format "%-16s %10s %10s %10s %10s" part internal switching leakage total]
foreach {name values} [list design $design "SRAMs (8)" $sram "logic and clock" $logic] {
  puts $report [format "%-16s %10.4f %10.4f %10.4f %10.4f" $name {*}$values]
}
puts $report ""
puts $report [format "%-16s %10s %10s" flavor cells leakage]
foreach {flavor name} $flavors {
  puts $report [format "%-16s %10d %10.4f" $name [dict get $cells $flavor] [dict get $leakage $flavor]]
}
close $report
