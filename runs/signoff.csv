name,figure,value
oic_tile,bench_cycles,15215
oic_tile,bench_samples_per_cycle,8
oic_tile,bench_window_end_ns,12138
oic_tile,bench_window_start_ns,8862
oic_tile,cell_area_um2,2038.3
oic_tile,core_area_um2,2964.99
oic_tile,die_area_um2,3233.26
oic_tile,excepted_endpoints,0
oic_tile,exceptions,1
oic_tile,hold_slack_ns,0.00501
oic_tile,period_ns,0.8
oic_tile,power_mw,3.66562
oic_tile,setup_slack_ns,0.019096
oic_tile,synth_cells,9857
oic_tile,timed_endpoints,11614
oic_tile,wire_length_um,63227.2
oic_tile-tile_first_block,bench_cycles,15215
oic_tile-tile_first_block,bench_samples_per_cycle,8
oic_tile-tile_first_block,bench_window_end_ns,12138
oic_tile-tile_first_block,bench_window_start_ns,8862
oic_tile-tile_first_block,cell_area_um2,2038.3
oic_tile-tile_first_block,core_area_um2,2964.99
oic_tile-tile_first_block,die_area_um2,3233.26
oic_tile-tile_first_block,excepted_endpoints,0
oic_tile-tile_first_block,exceptions,1
oic_tile-tile_first_block,hold_slack_ns,0.005278
oic_tile-tile_first_block,period_ns,0.8
oic_tile-tile_first_block,power_mw,3.66586
oic_tile-tile_first_block,setup_slack_ns,0.021749
oic_tile-tile_first_block,synth_cells,9850
oic_tile-tile_first_block,timed_endpoints,11616
oic_tile-tile_first_block,wire_length_um,63293.6
oic_top,bench_cycles,15215
oic_top,bench_samples_per_cycle,8
oic_top,bench_window_end_ns,12138
oic_top,bench_window_start_ns,8862
oic_top,cell_area_um2,5969.37
oic_top,core_area_um2,38954.3
oic_top,die_area_um2,71145.7
oic_top,excepted_endpoints,15178
oic_top,exceptions,11
oic_top,hold_slack_ns,0.008313
oic_top,max_delays_ns,10.8
oic_top,period_ns,0.8
oic_top,power_mw,138.691
oic_top,setup_slack_ns,0.039947
oic_top,synth_cells,29578
oic_top,timed_endpoints,43905
oic_top,wire_length_um,580213
oic_top-limit_saturation,bench_cycles,15215
oic_top-limit_saturation,bench_samples_per_cycle,8
oic_top-limit_saturation,bench_window_end_ns,12138
oic_top-limit_saturation,bench_window_start_ns,8862
oic_top-limit_saturation,cell_area_um2,6074.23
oic_top-limit_saturation,core_area_um2,38954.3
oic_top-limit_saturation,die_area_um2,71145.7
oic_top-limit_saturation,excepted_endpoints,15168
oic_top-limit_saturation,exceptions,11
oic_top-limit_saturation,hold_slack_ns,0.009041
oic_top-limit_saturation,max_delays_ns,14.8
oic_top-limit_saturation,period_ns,0.8
oic_top-limit_saturation,power_mw,138.686
oic_top-limit_saturation,setup_slack_ns,0.034994
oic_top-limit_saturation,synth_cells,29570
oic_top-limit_saturation,timed_endpoints,43892
oic_top-limit_saturation,wire_length_um,575768
