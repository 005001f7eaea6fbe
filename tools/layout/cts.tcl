# =============================================================================
# cts.tcl : the layout tool's clock tree build
# =============================================================================

# Skew is bounded, because the tool otherwise spends it on data paths. Each
# clock gate may be copied beside its registers: the byte queue's gates sit
# far ahead of the registers that start their enable paths, and the copies
# gave those paths the time that they missed after routing.
clock_tree_synthesis -max_skew 40 -sink_clustering_size 24 -sink_clustering_max_diameter 40 -clone_clock_gates
