# =============================================================================
# finish.tcl : the layout tool's wiring and routing checks
# =============================================================================

set wiring_faults [check_wiring]
detailed_route -check_only -output_drc $build_dir/final_violations.rpt
