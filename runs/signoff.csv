name,figure,value
efw-base,bench_cycles,121797
efw-base,bench_full_end_ns,970941
efw-base,bench_full_start_ns,946098
efw-base,bench_idle_end_ns,1.18227e+06
efw-base,bench_idle_start_ns,1.1574e+06
efw-base,bench_pixels_per_kcycle,1000
efw-base,cell_area_um2,808767
efw-base,core_area_um2,5.55702e+06
efw-base,die_area_um2,5.66241e+06
efw-base,excepted_endpoints,8
efw-base,exceptions,9
efw-base,hold_slack_ns,0.042183
efw-base,max_delays_ns,29.124
efw-base,period_ns,9.708
efw-base,power_mw,53.1218
efw-base,setup_slack_ns,0.308734
efw-base,synth_cells,38146
efw-base,timed_endpoints,28973
efw-base,wire_length_um,3.03292e+06
efw-eco,bench_cycles,121797
efw-eco,bench_full_end_ns,970941
efw-eco,bench_full_start_ns,946098
efw-eco,bench_idle_end_ns,1.18227e+06
efw-eco,bench_idle_start_ns,1.1574e+06
efw-eco,bench_pixels_per_kcycle,1000
efw-eco,cell_area_um2,808952
efw-eco,core_area_um2,5.55702e+06
efw-eco,die_area_um2,5.66241e+06
efw-eco,excepted_endpoints,8
efw-eco,exceptions,9
efw-eco,hold_slack_ns,0.044531
efw-eco,max_delays_ns,29.124
efw-eco,period_ns,9.708
efw-eco,power_mw,53.7806
efw-eco,setup_slack_ns,0.084194
efw-eco,synth_cells,38146
efw-eco,timed_endpoints,28973
efw-eco,wire_length_um,3.0329e+06
efw-metal,bench_cycles,121803
efw-metal,bench_full_end_ns,970941
efw-metal,bench_full_start_ns,946098
efw-metal,bench_idle_end_ns,1.18227e+06
efw-metal,bench_idle_start_ns,1.1574e+06
efw-metal,bench_pixels_per_kcycle,1000
efw-metal,cell_area_um2,808952
efw-metal,core_area_um2,5.55702e+06
efw-metal,die_area_um2,5.66241e+06
efw-metal,excepted_endpoints,8
efw-metal,exceptions,9
efw-metal,hold_slack_ns,0.044531
efw-metal,max_delays_ns,29.124
efw-metal,period_ns,9.708
efw-metal,power_mw,53.7864
efw-metal,setup_slack_ns,0.08413
efw-metal,synth_cells,38235
efw-metal,timed_endpoints,28983
efw-metal,wire_length_um,3.03659e+06
efw120,bench_cycles,121803
efw120,bench_full_end_ns,833521
efw120,bench_full_start_ns,812194
efw120,bench_idle_end_ns,1.01494e+06
efw120,bench_idle_start_ns,993586
efw120,bench_pixels_per_kcycle,1000
efw120,cell_area_um2,807762
efw120,core_area_um2,5.55702e+06
efw120,die_area_um2,5.66241e+06
efw120,excepted_endpoints,8
efw120,exceptions,9
efw120,hold_slack_ns,0.050075
efw120,max_delays_ns,24.999
efw120,period_ns,8.333
efw120,power_mw,62.1312
efw120,setup_slack_ns,0.205647
efw120,synth_cells,38138
efw120,timed_endpoints,28988
efw120,wire_length_um,3.00195e+06
efw3,bench_cycles,121803
efw3,bench_full_end_ns,970941
efw3,bench_full_start_ns,946098
efw3,bench_idle_end_ns,1.18227e+06
efw3,bench_idle_start_ns,1.1574e+06
efw3,bench_pixels_per_kcycle,1000
efw3,cell_area_um2,1.146e+06
efw3,core_area_um2,6.51143e+06
efw3,die_area_um2,6.62559e+06
efw3,excepted_endpoints,8
efw3,exceptions,9
efw3,hold_slack_ns,0.048016
efw3,max_delays_ns,29.124
efw3,period_ns,9.708
efw3,power_mw,62.915
efw3,setup_slack_ns,0.081416
efw3,synth_cells,93736
efw3,timed_endpoints,38206
efw3,wire_length_um,4.71684e+06
