# =============================================================================
# scan_swap_inputs.sed : netlist edit that swaps scan_in[2] and scan_in[5]
# =============================================================================

# Every load of each port moves to the other port
s/(scan_in\[2\])/(scan_in[@5])/g
s/(scan_in\[5\])/(scan_in[2])/g
s/(scan_in\[@5\])/(scan_in[5])/g
