name,figure,value
efw-base,bench_cycles,121797
efw-base,bench_full_end_ns,970941
efw-base,bench_full_start_ns,946098
efw-base,bench_idle_end_ns,1.18227e+06
efw-base,bench_idle_start_ns,1.1574e+06
efw-base,bench_pixels_per_kcycle,1000
efw-base,cell_area_um2,819272
efw-base,core_area_um2,5.55702e+06
efw-base,die_area_um2,5.66241e+06
efw-base,excepted_endpoints,8
efw-base,exceptions,9
efw-base,hold_slack_ns,0.03725
efw-base,max_delays_ns,29.124
efw-base,period_ns,9.708
efw-base,power_mw,53.6518
efw-base,setup_slack_ns,0.870354
efw-base,synth_cells,37889
efw-base,timed_endpoints,28968
efw-base,wire_length_um,3.05771e+06
efw-eco,bench_cycles,121797
efw-eco,bench_full_end_ns,970941
efw-eco,bench_full_start_ns,946098
efw-eco,bench_idle_end_ns,1.18227e+06
efw-eco,bench_idle_start_ns,1.1574e+06
efw-eco,bench_pixels_per_kcycle,1000
efw-eco,cell_area_um2,819327
efw-eco,core_area_um2,5.55702e+06
efw-eco,die_area_um2,5.66241e+06
efw-eco,excepted_endpoints,8
efw-eco,exceptions,9
efw-eco,hold_slack_ns,0.044099
efw-eco,max_delays_ns,29.124
efw-eco,period_ns,9.708
efw-eco,power_mw,54.3109
efw-eco,setup_slack_ns,0.568406
efw-eco,synth_cells,37889
efw-eco,timed_endpoints,28968
efw-eco,wire_length_um,3.05786e+06
efw-metal,bench_cycles,121803
efw-metal,bench_full_end_ns,970941
efw-metal,bench_full_start_ns,946098
efw-metal,bench_idle_end_ns,1.18227e+06
efw-metal,bench_idle_start_ns,1.1574e+06
efw-metal,bench_pixels_per_kcycle,1000
efw-metal,cell_area_um2,819327
efw-metal,core_area_um2,5.55702e+06
efw-metal,die_area_um2,5.66241e+06
efw-metal,excepted_endpoints,8
efw-metal,exceptions,9
efw-metal,hold_slack_ns,0.044064
efw-metal,max_delays_ns,29.124
efw-metal,period_ns,9.708
efw-metal,power_mw,54.3185
efw-metal,setup_slack_ns,0.437756
efw-metal,synth_cells,38037
efw-metal,timed_endpoints,28978
efw-metal,wire_length_um,3.06081e+06
efw120,bench_cycles,121803
efw120,bench_full_end_ns,833521
efw120,bench_full_start_ns,812194
efw120,bench_idle_end_ns,1.01494e+06
efw120,bench_idle_start_ns,993586
efw120,bench_pixels_per_kcycle,1000
efw120,cell_area_um2,810471
efw120,core_area_um2,5.55702e+06
efw120,die_area_um2,5.66241e+06
efw120,excepted_endpoints,8
efw120,exceptions,9
efw120,hold_slack_ns,0.050777
efw120,max_delays_ns,24.999
efw120,period_ns,8.333
efw120,power_mw,62.3046
efw120,setup_slack_ns,0.096343
efw120,synth_cells,38075
efw120,timed_endpoints,28983
efw120,wire_length_um,2.99206e+06
efw3,bench_cycles,121803
efw3,bench_full_end_ns,970941
efw3,bench_full_start_ns,946098
efw3,bench_idle_end_ns,1.18227e+06
efw3,bench_idle_start_ns,1.1574e+06
efw3,bench_pixels_per_kcycle,1000
efw3,cell_area_um2,1.14311e+06
efw3,core_area_um2,6.51143e+06
efw3,die_area_um2,6.62559e+06
efw3,excepted_endpoints,8
efw3,exceptions,9
efw3,hold_slack_ns,0.046116
efw3,max_delays_ns,29.124
efw3,period_ns,9.708
efw3,power_mw,61.95
efw3,setup_slack_ns,0.156902
efw3,synth_cells,93318
efw3,timed_endpoints,38201
efw3,wire_length_um,4.64652e+06
