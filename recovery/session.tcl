# =============================================================================
# session.tcl : one corner and one mode, timed as sign-off times them
# =============================================================================

set rec_dir $::env(REC_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set corner $::env(REC_CORNER)
foreach flavor {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavor}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavor}_${corner}_nldm_211120.lib.gz
  read_liberty $::env(REC_LIB_DIR)/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram7_256x34.lib

# The timing sessions read the stage's DEF, the editing sessions its
# database
if {$session_format eq "def"} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $rec_dir/$session_input.def
} else {
  read_db $rec_dir/$session_input.odb
}

# The parasitics are read before the constraints, so that the register
# which the port budgets count from is chosen on extracted clock arrivals,
# and at this corner alone.
read_spef $rec_dir/$session_input.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
