# =============================================================================
# routing.tcl : the layout tool's trunk layers and global route options
# =============================================================================

# Clock trunks on M6 and M7 only
set_net_routing -layers [join $trunk_layers -] [get_nets $trunks]

# No closer tracks on the upper layers, which keep the reserved M7 tracks
set global_route_options {-keep_to_tracks}
