# =============================================================================
# count_buffers.tcl : delay buffers of a routed layout, by structure
# =============================================================================

set build_dir $::env(BUILD_DIR)
source $::env(FLOW_DIR)/libraries.tcl
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(REC_SCRIPTS)/buffers.tcl

set buffers [delay_buffers [ord::get_db_block]]
set file [open $build_dir/delay_buffers.txt w]
foreach inst $buffers {
  puts $file "[$inst getName] [[$inst getMaster] getName]"
}
close $file
puts "delay buffers: [llength $buffers]"
