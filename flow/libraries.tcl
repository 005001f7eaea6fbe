# =============================================================================
# libraries.tcl : one corner's Liberty for the stages and views
# =============================================================================

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# SS unless a timing view asks for another corner
set tag SS
if {[info exists ::env(VIEW_CORNER)]} {
  set tag $::env(VIEW_CORNER)
}
foreach flavor {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavor}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavor}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_${tag}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_256x34.lib

# The kit bars its thinnest cells to ease routing; scan flops and clock gates
# come only from the scan swap and the clock gate wrapper.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF*_ASAP7* ICG*_ASAP7* DFFHQx4_ASAP7*}

set_thread_count $::env(THREADS)
