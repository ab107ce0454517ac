name,figure,value
oic_tile,bench_cycles,14137
oic_tile,bench_samples_per_cycle,8
oic_tile,bench_window_end_ns,12529
oic_tile,bench_window_start_ns,8888
oic_tile,cell_area_um2,1945.91
oic_tile,core_area_um2,2902.94
oic_tile,die_area_um2,3169.11
oic_tile,excepted_endpoints,0
oic_tile,exceptions,1
oic_tile,hold_slack_ns,0.011978
oic_tile,period_ns,0.8889
oic_tile,power_mw,2.98915
oic_tile,setup_slack_ns,0.021966
oic_tile,synth_cells,9837
oic_tile,timed_endpoints,10804
oic_tile,wire_length_um,62701.4
oic_top,bench_cycles,14137
oic_top,bench_samples_per_cycle,8
oic_top,bench_window_end_ns,12529
oic_top,bench_window_start_ns,8888
oic_top,cell_area_um2,5755.7
oic_top,core_area_um2,38466
oic_top,die_area_um2,70088.5
oic_top,excepted_endpoints,14848
oic_top,exceptions,11
oic_top,hold_slack_ns,0.005264
oic_top,max_delays_ns,14.8889
oic_top,period_ns,0.8889
oic_top,power_mw,122.453
oic_top,setup_slack_ns,0.024451
oic_top,synth_cells,29065
oic_top,timed_endpoints,43346
oic_top,wire_length_um,571773
oic_top-limit_monitor,bench_cycles,14137
oic_top-limit_monitor,bench_samples_per_cycle,8
oic_top-limit_monitor,bench_window_end_ns,12529
oic_top-limit_monitor,bench_window_start_ns,8888
oic_top-limit_monitor,cell_area_um2,5787.78
oic_top-limit_monitor,core_area_um2,38466
oic_top-limit_monitor,die_area_um2,70088.5
oic_top-limit_monitor,excepted_endpoints,14912
oic_top-limit_monitor,exceptions,11
oic_top-limit_monitor,hold_slack_ns,0.004356
oic_top-limit_monitor,max_delays_ns,14.8889
oic_top-limit_monitor,period_ns,0.8889
oic_top-limit_monitor,power_mw,122.54
oic_top-limit_monitor,setup_slack_ns,0.024451
oic_top-limit_monitor,synth_cells,29286
oic_top-limit_monitor,timed_endpoints,43506
oic_top-limit_monitor,top_cell_power_mw,15.0588
oic_top-limit_monitor,wire_length_um,582183
