name,figure,value
ild,bench_bytes_per_cycle,32
ild,bench_instructions_per_cycle,4
ild,cell_area_um2,8865.49
ild,core_area_um2,23803.8
ild,die_area_um2,26598.9
ild,excepted_endpoints,404
ild,exceptions,10
ild,hold_slack_ns,0.016133
ild,max_delays_ns,1.25
ild,period_ns,1.25
ild,power_mw,40.2334
ild,setup_slack_ns,0.020137
ild,synth_cells,52599
ild,timed_endpoints,35298
ild,wire_length_um,537052
ild-1.1,bench_bytes_per_cycle,32
ild-1.1,bench_instructions_per_cycle,4
ild-1.1,cell_area_um2,8868.98
ild-1.1,core_area_um2,23803.8
ild-1.1,die_area_um2,26598.9
ild-1.1,excepted_endpoints,404
ild-1.1,exceptions,10
ild-1.1,hold_slack_ns,0.015626
ild-1.1,max_delays_ns,1.25
ild-1.1,period_ns,1.25
ild-1.1,power_mw,40.2266
ild-1.1,setup_slack_ns,0.01934
ild-1.1,synth_cells,48183
ild-1.1,timed_endpoints,35298
ild-1.1,wire_length_um,537180
ild-1.2,bench_bytes_per_cycle,32
ild-1.2,bench_instructions_per_cycle,4
ild-1.2,cell_area_um2,8638.94
ild-1.2,core_area_um2,23803.8
ild-1.2,die_area_um2,26598.9
ild-1.2,excepted_endpoints,404
ild-1.2,exceptions,10
ild-1.2,hold_slack_ns,0.002006
ild-1.2,max_delays_ns,1.25
ild-1.2,period_ns,1.25
ild-1.2,power_mw,40.0777
ild-1.2,setup_slack_ns,0.017328
ild-1.2,synth_cells,48183
ild-1.2,timed_endpoints,35298
ild-1.2,wire_length_um,536727
ild-2.1,bench_bytes_per_cycle,32
ild-2.1,bench_instructions_per_cycle,4
ild-2.1,cell_area_um2,8783.04
ild-2.1,core_area_um2,23803.8
ild-2.1,die_area_um2,26598.9
ild-2.1,excepted_endpoints,404
ild-2.1,exceptions,10
ild-2.1,hold_slack_ns,0.007525
ild-2.1,max_delays_ns,1.25
ild-2.1,period_ns,1.111
ild-2.1,power_mw,43.9118
ild-2.1,setup_slack_ns,0.032843
ild-2.1,synth_cells,50076
ild-2.1,timed_endpoints,35322
ild-2.1,wire_length_um,501485
ild-2.2,bench_bytes_per_cycle,32
ild-2.2,bench_instructions_per_cycle,4
ild-2.2,cell_area_um2,8804.66
ild-2.2,core_area_um2,23803.8
ild-2.2,die_area_um2,26598.9
ild-2.2,excepted_endpoints,404
ild-2.2,exceptions,10
ild-2.2,hold_slack_ns,0.007124
ild-2.2,max_delays_ns,1.25
ild-2.2,period_ns,1.111
ild-2.2,power_mw,44.0359
ild-2.2,setup_slack_ns,0.028825
ild-2.2,synth_cells,49646
ild-2.2,timed_endpoints,35322
ild-2.2,wire_length_um,505773
ild-900,bench_bytes_per_cycle,32
ild-900,bench_instructions_per_cycle,4
ild-900,cell_area_um2,8660.24
ild-900,core_area_um2,23803.8
ild-900,die_area_um2,26598.9
ild-900,excepted_endpoints,404
ild-900,exceptions,10
ild-900,hold_slack_ns,0.007368
ild-900,max_delays_ns,1.25
ild-900,period_ns,1.111
ild-900,power_mw,44.0152
ild-900,setup_slack_ns,0.029617
ild-900,synth_cells,50076
ild-900,timed_endpoints,35322
ild-900,wire_length_um,506463
