# =============================================================================
# resize.tcl : threshold swaps and smaller drives, globally routed
# =============================================================================

set routed_input removed
source $::env(FLOW_DIR)/routed_session.tcl
source $::env(REC_SCRIPTS)/buffers.tcl
set rec_dir $::env(REC_DIR)
set block [ord::get_db_block]

proc read_list {path} {
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  return [lsearch -all -inline -not $lines {}]
}

# =============================================================================
# Threshold swaps
# =============================================================================

# Flavors of a cell share every pin shape, so these swaps need no routing
# and are made before the incremental route starts.
set swapped 0
foreach line [read_list $rec_dir/vt_swaps.txt] {
  lassign $line name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
    error "$name is not a $old in the database"
  }
  $inst swapMaster [[ord::get_db] findMaster $new]
  incr swapped
}
puts "threshold swaps: $swapped"

# =============================================================================
# Smaller drives
# =============================================================================

# Every standing cell is locked, as in the release's ECO, so that nothing
# moves.
remove_fillers
set standing {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend standing [$inst getName]
  }
}
global_route -start_incremental
set touched [dict create]

set resized 0
foreach line [read_list $rec_dir/resizes.txt] {
  lassign $line name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
    error "$name is not a $old in the database"
  }
  # A mirrored cell keeps its right edge through the swap, so its lower
  # left corner is set back: the cell stays where it stood.
  set location [$inst getLocation]
  $inst swapMaster [[ord::get_db] findMaster $new]
  $inst setPlacementStatus PLACED
  $inst setLocation {*}$location
  $inst setPlacementStatus LOCKED
  foreach iterm [signal_iterms $inst] {
    if {[$iterm getNet] ne "NULL"} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
  incr resized
}
puts "resized cells: $resized"

# =============================================================================
# Global route
# =============================================================================

set file [open $rec_dir/resize_nets.txt w]
set count 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  incr count
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $file $name
}
close $file
puts "touched nets: $count"
global_route -end_incremental {*}$global_route_options
foreach name $standing {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
write_db $rec_dir/resize.odb
