# =============================================================================
# floorplan.tcl : outline, SRAM groups, tracks, taps and pins
# =============================================================================

set platform  $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
source $::env(FLOW_DIR)/libraries.tcl
source $::env(RULES_DIR)/tracks.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x34.lef
read_verilog $build_dir/synth.v
link_design ild
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# =============================================================================
# Synthesized cells by unit
# =============================================================================

# Cell names begin with the path of their unit; logic of the top level has
# none.
set units [dict create]
foreach inst [$block getInsts] {
  set parts [split [$inst getName] .]
  dict incr units [expr {[llength $parts] > 1 ? [lindex $parts 0] : "top"}]
}
set file [open $build_dir/synth_units.txt w]
dict for {unit count} $units {
  puts $file [format "%-22s %6d" $unit $count]
}
puts $file [format "%-22s %6d" total [llength [$block getInsts]]]
close $file

# =============================================================================
# Outline
# =============================================================================

# Cell area is counted as after the scan swap, each flop at its scan twin's
# size, because the swap comes after the outline is fixed.
set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getArea] / double($dbu * $dbu)}]
    lappend macros $inst
    continue
  }
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive flavor]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  }
  set cell_area [expr {$cell_area + [$master getArea] / double($dbu * $dbu)}]
}

# Cells and macros together fill 46% of the core
set utilization 0.46
set aspect      1.5
set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set core_width  [expr {ceil(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($core_width / $aspect / $row_height) * $row_height}]

# The margin is a whole number of 2.16 um steps, the least common step of the
# rows (0.27 um) and of the M4 tracks (0.048 um) that the SRAM pins sit on.
set grid_step 2.16
set margin    [expr {2 * $grid_step}]

# A speed grade that takes an earlier release's place gives that release's
# die as ILD_DIE_SIZE ("width height" in um); the core is the die less the
# margin on each side, and the utilization then follows the synthesized
# area. Without it the outline follows the area, as above.
if {[info exists ::env(ILD_DIE_SIZE)] && $::env(ILD_DIE_SIZE) ne ""} {
  lassign $::env(ILD_DIE_SIZE) die_width die_height
  set core_width  [expr {$die_width - 2 * $margin}]
  set core_height [expr {$die_height - 2 * $margin}]
  foreach {figure step} [list $core_width $site_width $core_height $row_height] {
    if {abs($figure / $step - round($figure / $step)) > 1e-6} {
      error "floorplan: ILD_DIE_SIZE gives a core of $core_width x $core_height um, off the $site_width x $row_height um site grid"
    }
  }
}
set core_lx   $margin
set core_ly   $margin
set core_ux   [expr {$margin + $core_width}]
set core_uy   [expr {$margin + $core_height}]
set die_ux    [expr {$core_ux + $margin}]
set die_uy    [expr {$core_uy + $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# =============================================================================
# Tracks
# =============================================================================

# The kit's tracks, then the reserved layer rebuilt without every fourth track
source $platform/openRoad/make_tracks.tcl

set layer [[ord::get_db_tech] findLayer $reserved_layer]
set grid  [$block findTrackGrid $layer]
set cross_origin [lindex [$grid getGridPatternY 0] 0]
set cross_count  [lindex [$grid getGridPatternY 0] 1]
set cross_step   [lindex [$grid getGridPatternY 0] 2]
odb::dbTrackGrid_destroy $grid
set grid [odb::dbTrackGrid_create $block $layer]
set pitch  [expr {round($reserved_pitch * $dbu)}]
set stride [expr {$pitch * $reserved_period}]
set count  [expr {(round($die_ux * $dbu) - round($reserved_offset * $dbu)) / $stride + 1}]
for {set index 0} {$index < $reserved_period} {incr index} {
  if {$index == $reserved_index} {
    continue
  }
  $grid addGridPatternX [expr {round($reserved_offset * $dbu) + $index * $pitch}] $count $stride
}
$grid addGridPatternY $cross_origin $cross_count $cross_step

# =============================================================================
# Mark SRAMs
# =============================================================================

# SRAM s holds way s/2 and half s%2. Half 0 lies on the north edge and half 1
# on the south edge, ways 0 to 3 from the west. Each pair faces its pins into
# one channel, the west macro mirrored (MY) and the east one in R0.
set macro_width [expr {double([[[lindex $macros 0] getMaster] getWidth]) / $dbu}]
set macro_height [expr {double([[[lindex $macros 0] getMaster] getHeight]) / $dbu}]
# Channels are at least 5 um wide, and the pair pitch is a whole number of
# reserved-track periods so that the grid's channel straps repeat with it.
set track_period [expr {$reserved_pitch * $reserved_period}]
set pair_pitch [expr {ceil((2 * $macro_width + 5.0) / $track_period) * $track_period}]
set channel [expr {$pair_pitch - 2 * $macro_width}]

set ordered {}
foreach inst $macros {
  set indexes [regexp -all -inline {\[([0-9]+)\\?\]} [$inst getName]]
  if {[llength $indexes] == 0} {
    error "floorplan: no SRAM index in [$inst getName]"
  }
  lappend ordered [list [lindex $indexes end] $inst]
}
set ordered [lsort -integer -index 0 $ordered]
if {[lmap entry $ordered {lindex $entry 0}] ne {0 1 2 3 4 5 6 7}} {
  error "floorplan: expected SRAMs 0 to 7, found [lmap entry $ordered {lindex $entry 0}]"
}

set north_y [expr {$core_ly + floor(($core_height - $macro_height) / $grid_step) * $grid_step}]
set south_y $core_ly
set channels {}
foreach entry $ordered {
  lassign $entry index inst
  set way  [expr {$index / 2}]
  set half [expr {$index % 2}]
  set y    [expr {$half == 0 ? $north_y : $south_y}]
  set x    [expr {$core_lx + ($way / 2) * $pair_pitch + ($way % 2) * ($macro_width + $channel)}]
  set orientation [expr {$way % 2 == 0 ? "MY" : "R0"}]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  if {$way % 2 == 0} {
    lappend channels [list [expr {$x + $macro_width}] $y [expr {$x + $macro_width + $channel}] [expr {$y + $macro_height}]]
  }
}

# =============================================================================
# Rows and taps
# =============================================================================

# The rows between the north group and the core's edge could be reached
# only over the SRAMs, so the vertical halo is made tall enough to cut them.
set halo 1.0
set halo_y [expr {max($halo, $core_uy - $north_y - $macro_height + 0.1)}]
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo_y

# Logic stays out of the channels; buffers may still be legalized there
foreach box $channels {
  lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  $blockage setSoft
}

# =============================================================================
# Pins
# =============================================================================

# Bits of a bus in index order
proc bus_bits {pattern} {
  set bits {}
  foreach port [get_ports $pattern] {
    set name [get_name $port]
    regexp {\[([0-9]+)\]$} $name -> index
    lappend bits [list $index $name]
  }
  lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}
}

# Nearest track of a layer to a coordinate across its preferred direction
proc track {layer_name coordinate} {
  global block dbu
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  if {[[[ord::get_db_tech] findLayer $layer_name] getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set index [expr {round(($coordinate * $dbu - $origin) / double($step))}]
  expr {double($origin + $index * $step) / $dbu}
}

# Places pins in list order from start along an edge, one every step um,
# taking the layers in turn, each pin on the nearest track of its layer.
# Returns the coordinate after the last pin.
proc place_group {names edge layers start step} {
  global die_ux die_uy dbu
  set position $start
  set turn 0
  foreach name $names {
    set layer [lindex $layers [expr {$turn % [llength $layers]}]]
    set width [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / $dbu}]
    set along [track $layer $position]
    if {$turn == 0} {
      set first $along
    }
    switch $edge {
      west  { place_pin -pin_name $name -layer $layer -location [list 0.1 $along] -pin_size [list 0.2 $width] }
      east  { place_pin -pin_name $name -layer $layer -location [list [expr {$die_ux - 0.1}] $along] -pin_size [list 0.2 $width] }
      south { place_pin -pin_name $name -layer $layer -location [list $along 0.1] -pin_size [list $width 0.2] }
    }
    set position [expr {$position + $step}]
    incr turn
  }
  puts [format "pins: %-24s %-5s %-6s %4d pins from %8.3f to %8.3f um" [lindex $names 0] $edge [join $layers ,] \
    [llength $names] $first $along]
  return $position
}

set m4_step [expr {3 * 0.048}]
set m5_step [expr {4 * 0.048}]
set m6_step [expr {4 * 0.064}]

# West: the fetch bytes on M4 fill the band between the SRAM groups, in
# front of the F0 registers and the window. The narrow buses run on M6
# across the same band, starting at its south edge, where the south group's
# address pins and channel mouths are: the fill set and way,
# then the way hit and fetch address (set bits 5 to 13 near the start), then
# the fetch controls and the restart outputs that the comparator of
# fetch_addr and restart_addr joins. The fill inputs end just south of the
# band, beside the south group's address pins.
set band_south [expr {$south_y + $macro_height}]
set band_north $north_y
set bytes_span [expr {255 * $m4_step}]
place_group [bus_bits {fetch_bytes[*]}] west M4 [expr {($band_south + $band_north - $bytes_span) / 2.0}] $m4_step

set fill_pins [concat fill_valid [bus_bits {fill_set[*]}] [bus_bits {fill_way[*]}]]
set y [expr {$band_south - [llength $fill_pins] * $m6_step}]
place_group $fill_pins west M6 $y $m6_step
set y [expr {$band_south + 2 * $m6_step}]
set y [place_group [bus_bits {fetch_way_hit[*]}] west M6 $y $m6_step]
set y [place_group [bus_bits {fetch_addr[*]}] west M6 [expr {$y + $m6_step}] $m6_step]
set fetch_controls [concat fetch_valid fetch_ready fetch_redirect fetch_flush fetch_restart_reply \
  fetch_exit_valid [bus_bits {fetch_exit_byte[*]}]]
set y [place_group $fetch_controls west M6 [expr {$y + $m6_step}] $m6_step]
place_group [concat restart_valid [bus_bits {restart_addr[*]}]] west M6 [expr {$y + $m6_step}] $m6_step

# East: one span for each slot, slot 0 in the south, centred on quarters of
# the core's height, so that each decoder faces one span. credit_return lies
# in the middle, between slots 1 and 2.
set slot_bits 174
for {set slot 0} {$slot < 4} {incr slot} {
  set names [list "slot_valid\[$slot\]" "slot_fault\[$slot\]"]
  foreach {bus width} {slot_length 4 slot_addr 48 slot_bytes 120} {
    for {set bit [expr {$slot * $width}]} {$bit < ($slot + 1) * $width} {incr bit} {
      lappend names "$bus\[$bit\]"
    }
  }
  set center [expr {$core_ly + ($slot + 0.5) * $core_height / 4.0}]
  place_group $names east M4 [expr {$center - ($slot_bits - 1) * $m4_step / 2.0}] $m4_step
}
place_group credit_return east M4 [expr {$core_ly + $core_height / 2.0}] $m4_step

# South: clk enters on the unreserved M7 track nearest the middle of the
# edge, so that its trunk starts on M7. The ring ports lie west of it, beside
# the ring node, with ring_clk two track periods west of clk and ring_rst_n
# between the two clocks. rst_n, the test inputs and the scan pins follow to
# the east.
set clock_index [expr {round(($die_ux / 2.0 - $reserved_offset) / $reserved_pitch)}]
if {$clock_index % $reserved_period == $reserved_index} {
  incr clock_index [expr {($die_ux / 2.0 - $reserved_offset) / $reserved_pitch > $clock_index ? 1 : -1}]
}
set clock_track [expr {$reserved_offset + $clock_index * $reserved_pitch}]
set clock_step  [expr {$reserved_pitch * $reserved_period}]
set ring_track  [expr {$clock_track - 2 * $clock_step}]
place_pin -pin_name clk      -layer $reserved_layer -location [list $clock_track 0.1] -pin_size {0.032 0.2}
place_pin -pin_name ring_clk -layer $reserved_layer -location [list $ring_track 0.1] -pin_size {0.032 0.2}
puts [format "pins: clk on M7 track %d at %.3f um, ring_clk at %.3f um" $clock_index $clock_track $ring_track]

set ring_pins [concat ring_in_valid ring_in_write [bus_bits {ring_in_addr[*]}] [bus_bits {ring_in_data[*]}] \
  ring_out_valid ring_out_write [bus_bits {ring_out_addr[*]}] [bus_bits {ring_out_data[*]}]]
place_group $ring_pins south M5 [expr {$ring_track - 2.0 - [llength $ring_pins] * $m5_step}] $m5_step
place_group ring_rst_n south M5 [expr {$ring_track + $clock_step}] $m5_step
place_group rst_n south M5 [expr {$clock_track + $clock_step}] $m5_step
set x [expr {$clock_track + 2 * $clock_step}]
set x [place_group {scan_en test_mode} south M5 $x $m5_step]
set x [place_group [bus_bits {scan_in[*]}] south M5 [expr {$x + $m5_step}] $m5_step]
place_group [bus_bits {scan_out[*]}] south M5 [expr {$x + $m5_step}] $m5_step

write_db $build_dir/floorplan.odb
