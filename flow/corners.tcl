# =============================================================================
# corners.tcl : slow and fast corners for the stages after the tree
# =============================================================================

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# A hold session of one corner loads that corner's views alone
set corner_tags {slow SS fast FF}
if {[info exists ::env(HOLD_CORNER)]} {
  set corner_tags [dict filter $corner_tags value $::env(HOLD_CORNER)]
}
if {![dict size $corner_tags]} {
  error "corners.tcl: unknown corner $::env(HOLD_CORNER)"
}

define_corners {*}[dict keys $corner_tags]
foreach {corner tag} $corner_tags {
  foreach flavor {LVT RVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${flavor}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${flavor}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavor}_${tag}_nldm_220123.lib
  }

  # The SRAM has one view, derated in the constraints
  read_liberty -corner $corner $lib_dir/fakeram7_256x34.lib
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF*_ASAP7* ICG*_ASAP7* DFFHQx4_ASAP7*}

set_thread_count $::env(THREADS)
