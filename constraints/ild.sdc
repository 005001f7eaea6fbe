# =============================================================================
# ild.sdc : timing constraints of the decoder, func and shift modes
# =============================================================================

# Mode from ILD_MODE, func by default
set mode func
if {[info exists ::env(ILD_MODE)]} {
  set mode $::env(ILD_MODE)
}
if {$mode ni {func shift layout}} {
  error "ild.sdc: unknown mode $mode"
}

# =============================================================================
# Clocks
# =============================================================================

# clk's functional period comes from ILD_CLK_PERIOD (ps), 1,250 by default;
# a faster speed grade sets it in its func mode. Nothing else follows it:
# the port budgets, the scan ports' budgets and the crossings' bounds keep
# their figures.
set func_period 1250
if {[info exists ::env(ILD_CLK_PERIOD)]} {
  set func_period $::env(ILD_CLK_PERIOD)
}
if {![string is double -strict $func_period] || $func_period <= 0} {
  error "ild.sdc: ILD_CLK_PERIOD must be a period in ps, not '$func_period'"
}
set core_period $func_period
if {$mode eq "shift"} {
  set core_period 5000
}
set ring_period 5000

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# =============================================================================
# Mode
# =============================================================================

# Scan enable and test mode are static in both modes: low for functional
# operation, high for shifting the chains with the resets held inactive.
# The layout flow leaves scan enable free, so that its hold repair also
# covers the shift paths at the functional period.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "layout"} {
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# =============================================================================
# Drivers, loads and derates
# =============================================================================

# Timing views are written without the driver, which their user adds
if {![info exists ::env(ILD_VIEWS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The mark SRAMs have a typical Liberty view only, so they carry twice the
# derate of the standard cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x34]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x34]

# =============================================================================
# Port budgets
# =============================================================================

source /opt/signoff/sdc.tcl

set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# West: fetch, fills, restart
set fetch_block   [get_ports fetch_bytes*]
set fetch_control [get_ports {fetch_valid fetch_redirect fetch_flush fetch_restart_reply fetch_exit_valid fetch_exit_byte* fetch_addr* fetch_way_hit*}]
set fill_inputs   [get_ports fill_*]
set west_outputs  [get_ports {fetch_ready restart_*}]

set_input_delay  {*}$core_edge -max 500 $fetch_block
set_input_delay  {*}$core_edge -min 0   $fetch_block
set_input_delay  {*}$core_edge -max 565 $fetch_control
set_input_delay  {*}$core_edge -min 0   $fetch_control
set_input_delay  {*}$core_edge -max 625 $fill_inputs
set_input_delay  {*}$core_edge -min 0   $fill_inputs
set_output_delay {*}$core_edge -max 680 $west_outputs
set_output_delay {*}$core_edge -min 0   $west_outputs

# East: slots and credits
set_input_delay  {*}$core_edge -max 500 [get_ports credit_return]
set_input_delay  {*}$core_edge -min 0   [get_ports credit_return]
set_output_delay {*}$core_edge -max 500 [get_ports slot_*]
set_output_delay {*}$core_edge -min 0   [get_ports slot_*]

# South: configuration ring
set_input_delay  {*}$ring_edge -max 2000 [get_ports ring_in_*]
set_input_delay  {*}$ring_edge -min 0    [get_ports ring_in_*]
set_output_delay {*}$ring_edge -max 2000 [get_ports ring_out_*]
set_output_delay {*}$ring_edge -min 0    [get_ports ring_out_*]

# South: scan chains, 40% of the chain clock's period at 800 MHz and in
# shift mode: 500 ps on clk in func mode whatever clk's period, 2,000 ps at
# the 5 ns shift clock
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set core_scan_budget [expr {$mode eq "shift" ? 0.4 * 5000 : 0.4 * 1250}]
set ring_scan_budget [expr {0.4 * $ring_period}]

set_input_delay  {*}$core_edge -max $core_scan_budget $core_scan_in
set_input_delay  {*}$core_edge -min 0                 $core_scan_in
set_output_delay {*}$core_edge -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_edge -min 0                 $core_scan_out
set_input_delay  {*}$ring_edge -max $ring_scan_budget [get_ports {scan_in[7]}]
set_input_delay  {*}$ring_edge -min 0                 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_edge -max $ring_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$ring_edge -min 0                 [get_ports {scan_out[7]}]

# Layout only: scan enable as a core input
if {$mode eq "layout"} {
  set_input_delay {*}$core_edge -max $core_scan_budget [get_ports scan_en]
  set_input_delay {*}$core_edge -min 0                 [get_ports scan_en]
}

# =============================================================================
# Crossings and asynchronous resets
# =============================================================================

# clk and ring_clk are asynchronous. Every crossing goes through a two-stage
# synchronizer or a held word, so only its wire delay is bounded, to one core
# period, and hold is not checked across.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# The resets assert asynchronously and are released through their own
# synchronizers. Each port is tied to its domain's clock only so that it is
# constrained at all, and is then bounded by delay alone.
set_input_delay {*}$core_edge 0 [get_ports rst_n]
set_input_delay {*}$ring_edge 0 [get_ports ring_rst_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
