# =============================================================================
# extract.tcl : parasitics of a recovery stage for its timing
# =============================================================================

# Sign-off extracts with coupling capacitance, which the router's own
# extraction lumps to ground; on the port paths that read hold up to
# 1.9 ps better than sign-off. This session extracts as sign-off does,
# from the stage's DEF, with the kit's via resistances.
set rec_dir $::env(REC_DIR)
set stage $::env(REC_STAGE)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib
read_def $rec_dir/$stage.def
source $::env(PLATFORM_DIR)/setRC.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $rec_dir/$stage.spef
