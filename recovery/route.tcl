# =============================================================================
# route.tcl : detailed routing of a recovery step's touched nets
# =============================================================================

set routed_input $::env(REC_ROUTE_FROM)
source $::env(FLOW_DIR)/routed_session.tcl
set routed_output $::env(REC_ROUTE_TO)

detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] \
  -output_drc $build_dir/${routed_output}_violations.rpt -verbose 1

write_db $build_dir/$routed_output.odb
write_def $build_dir/$routed_output.def
