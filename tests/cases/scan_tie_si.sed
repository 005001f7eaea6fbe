# =============================================================================
# scan_tie_si.sed : netlist edit that ties one flop's scan input low
# =============================================================================

# The flops ahead of this one in its chain no longer reach scan_out
/\\ring_node\.config_value\[1\][$ ]/,/;/ s/\.SI([^)]*)/.SI(1'b0)/
