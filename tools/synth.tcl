# =============================================================================
# synth.tcl : gatesyn synthesis of the decoder at the slow corner
# =============================================================================

# Arguments: output folder, then the RTL files
set out_dir   [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
set platform  $::env(PLATFORM_DIR)
set lib_dir   $platform/lib/NLDM

# =============================================================================
# Libraries
# =============================================================================

# Every flavor at SS; the SRAM view comes last because the first file sets the units
foreach flavor {LVT RVT SLVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${flavor}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${flavor}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib]
}
read_liberty $lib_dir/fakeram7_256x34.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x34.lef
flow_source $platform/setRC.tcl

# =============================================================================
# Cell choice
# =============================================================================

# DFFHQx4 has no scan twin and the latches and falling-edge flops have no
# place in the design. Scan flops and clock gates come only from the later
# swap and from the clock gate wrapper.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
  SDF*_ASAP7_75t_* ICG*_ASAP7_75t_*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# =============================================================================
# Design rules and registers
# =============================================================================

# Registers stay one to one with the RTL and store their true value, so that
# every flop maps to a scan flop and the checks pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across
set_thread_count $::env(THREADS)

read_rtl -top ild {*}$rtl_files
read_sdc -read_dir /opt/signoff [file dirname [info script]]/../constraints/ild.sdc

# =============================================================================
# Build and write
# =============================================================================

# ILD_SYNTH_TRIES builds so many times from other seeds and keeps the best
# by the estimate; a speed grade sets it, and without it there is one build
set tries {}
if {[info exists ::env(ILD_SYNTH_TRIES)] && $::env(ILD_SYNTH_TRIES) ne ""} {
  set tries [list -tries $::env(ILD_SYNTH_TRIES)]
}
synthesize -effort high {*}$tries -stages $out_dir/synth_stages
report_results
report_results                    > $out_dir/synth_results.txt
report_cell_usage                 > $out_dir/synth_cells.txt
report_estimate -path_count 4     > $out_dir/synth_estimate.txt
write_netlist -flat -paths $out_dir/synth.v
