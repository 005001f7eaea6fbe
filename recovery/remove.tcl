# =============================================================================
# remove.tcl : delay buffer removal, globally routed
# =============================================================================

set routed_input start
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

# Every standing cell is locked, as in the release's ECO, so that nothing
# moves; the removed buffers leave their sites empty.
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

# =============================================================================
# Delay buffers
# =============================================================================

# The driver takes over the buffer's load. The list was chosen by
# structure, so each entry must still be a delay buffer here.
set removed 0
foreach name [read_list $rec_dir/removals.txt] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![is_delay_buffer $inst]} {
    error "$name is not a delay buffer of the database"
  }
  foreach iterm [signal_iterms $inst] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    } else {
      set output [$iterm getNet]
    }
  }
  set load [lindex [net_sinks $output] 0]
  $load disconnect
  odb::dbInst_destroy $inst
  $load connect $input
  odb::dbNet_destroy $output
  dict set touched [$input getName] 1
  incr removed
}
puts "removed buffers: $removed"

# =============================================================================
# Global route
# =============================================================================

# A buffer's input net is gone where the buffer ahead of it was removed
# too; its load then joined that buffer's input net, which is listed.
set file [open $rec_dir/remove_nets.txt w]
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
write_db $rec_dir/remove.odb
