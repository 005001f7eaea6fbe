# =============================================================================
# clock_chain.sdc : clocks of the buffer chain case
# =============================================================================

create_clock -name clk      -period 1250 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
