# =============================================================================
# views.tcl : abstract, timing view and constraints of one corner
# =============================================================================

# One corner a session: with several loaded, a view can take another
# corner's clock-to-output and hide hold misses at the level above.
set build_dir $::env(BUILD_DIR)
set views_dir $build_dir/views
set corner    $::env(VIEW_CORNER)
source $::env(FLOW_DIR)/libraries.tcl
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef
file mkdir $views_dir

write_timing_model -library_name ild_[string tolower $corner] $views_dir/ild_[string tolower $corner].lib

# Abstract and constraints with the slow corner's session
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/ild.lef
  write_sdc -map_hpins $views_dir/ild.sdc
}
