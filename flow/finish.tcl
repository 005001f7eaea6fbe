# =============================================================================
# finish.tcl : antennas, fillers and the routed database's outputs
# =============================================================================

set build_dir $::env(BUILD_DIR)
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/settings.tcl
source $::env(RULES_DIR)/layers.tcl
read_db $build_dir/eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# =============================================================================
# Antennas and fillers
# =============================================================================

# The kit's LEF has no antenna rules, so this finds nothing; it stays so
# that a LEF with rules is checked.
check_antennas

filler_placement [concat {*}[lmap flavor {L R SL} {list FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor}]]
global_connect
check_placement -verbose

# =============================================================================
# Checks
# =============================================================================

source $::env(TOOLS_DIR)/layout/finish.tcl
puts "wiring faults: $wiring_faults"

# =============================================================================
# Outputs
# =============================================================================

write_db  $build_dir/final.odb
write_def $build_dir/final.def

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
read_constraints_again
report_tns
report_wns
report_worst_slack -min
