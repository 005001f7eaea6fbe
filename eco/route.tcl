# =============================================================================
# route.tcl : detailed routing of the nets that the patch touched
# =============================================================================

set routed_input patch
source $::env(FLOW_DIR)/routed_session.tcl

# The other nets keep their wires; the router adds those of the touched
# nets and mends any fault that they make.
detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] \
  -output_drc $build_dir/route_violations.rpt -verbose 1

write_db $build_dir/route.odb
