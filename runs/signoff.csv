name,figure,value
efw-base,bench_cycles,121797
efw-base,bench_full_end_ns,970941
efw-base,bench_full_start_ns,946098
efw-base,bench_idle_end_ns,1.18227e+06
efw-base,bench_idle_start_ns,1.1574e+06
efw-base,bench_pixels_per_kcycle,1000
efw-base,cell_area_um2,800762
efw-base,core_area_um2,5.55702e+06
efw-base,die_area_um2,5.66241e+06
efw-base,excepted_endpoints,8
efw-base,exceptions,9
efw-base,hold_slack_ns,0.048076
efw-base,max_delays_ns,29.124
efw-base,period_ns,9.708
efw-base,power_mw,52.8948
efw-base,setup_slack_ns,0.498401
efw-base,synth_cells,37889
efw-base,timed_endpoints,28968
efw-base,wire_length_um,3.03794e+06
efw-eco,bench_cycles,121797
efw-eco,bench_full_end_ns,970941
efw-eco,bench_full_start_ns,946098
efw-eco,bench_idle_end_ns,1.18227e+06
efw-eco,bench_idle_start_ns,1.1574e+06
efw-eco,bench_pixels_per_kcycle,1000
efw-eco,cell_area_um2,800807
efw-eco,core_area_um2,5.55702e+06
efw-eco,die_area_um2,5.66241e+06
efw-eco,excepted_endpoints,8
efw-eco,exceptions,9
efw-eco,hold_slack_ns,0.051154
efw-eco,max_delays_ns,29.124
efw-eco,period_ns,9.708
efw-eco,power_mw,53.5448
efw-eco,setup_slack_ns,0.280748
efw-eco,synth_cells,37889
efw-eco,timed_endpoints,28968
efw-eco,wire_length_um,3.03804e+06
