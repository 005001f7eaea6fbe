# Bad case for the scan chain counts: spare flop spare_c00_flop_0 renamed, so
# that it counts as a scan flop outside the chains
s/\bspare_c00_flop_0\b/moved_c00_flop_0/g
