# =============================================================================
# legalize.tcl : port buffers, repair and detailed placement
# =============================================================================

set build_dir $::env(BUILD_DIR)
source $::env(FLOW_DIR)/libraries.tcl
source $::env(RULES_DIR)/padding.tcl
source $::env(RULES_DIR)/layers.tcl
# With ILD_SPARES, release 2.1's spare stage stands before this one
set start scan_stitch
if {[info exists ::env(ILD_SPARES)] && $::env(ILD_SPARES) eq "1"} {
  set start spares
}
read_db $build_dir/$start.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]

set_placement_padding -masters $padding_masters -left $padding_sites -right $padding_sites

# Every port gets its own buffer, and scan_en its tree
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# Timing repair may take a port buffer out where the port's path is tight,
# and sign-off wants one at every switching port. With ILD_KEEP_PORT_BUFFERS
# the nets between the ports and their buffers are left alone.
if {[info exists ::env(ILD_KEEP_PORT_BUFFERS)] && $::env(ILD_KEEP_PORT_BUFFERS) eq "1"} {
  set clock_ports [get_ports {clk ring_clk}]
  foreach port [concat [all_inputs] [all_outputs]] {
    if {[lsearch -exact $clock_ports $port] < 0} {
      set_dont_touch [get_nets -of_objects $port]
    }
  }
}
repair_design

# Sizing, buffering and flavor swaps only: no pin swaps or rebuilt cones, so
# the netlist stays close to synthesis for the equivalence check.
repair_timing -setup -skip_pin_swap

detailed_placement

# The spares keep the places that legalization gives them, since the tree
# and hold stages run detailed placement again and dont_touch does not hold
# a cell's place
if {$start eq "spares"} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
}
check_placement -verbose

estimate_parasitics -placement
report_tns
report_wns

write_db $build_dir/legalize.odb
write_def $build_dir/legalize.def
