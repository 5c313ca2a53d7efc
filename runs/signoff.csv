name,figure,value
dsa_slice,bench_dirty_miss_cycles,114
dsa_slice,bench_hit_latency_cycles,7
dsa_slice,bench_idle_end_ns,5509
dsa_slice,bench_idle_start_ns,805
dsa_slice,bench_lanes,4
dsa_slice,bench_miss_cycles,112
dsa_slice,bench_partial_tile_cycles,30.53
dsa_slice,bench_read_tile_cycles,15.99
dsa_slice,bench_tile_cycles,16
dsa_slice,bench_window_end_ns,24660.1
dsa_slice,bench_window_start_ns,2761.8
dsa_slice,bench_write_tile_cycles,16
dsa_slice,cell_area_um2,10758.4
dsa_slice,core_area_um2,28889.8
dsa_slice,die_area_um2,29265.7
dsa_slice,excepted_endpoints,0
dsa_slice,exceptions,2
dsa_slice,hold_slack_ns,2e-05
dsa_slice,period_ns,1.176
dsa_slice,power_mw,29.6611
dsa_slice,setup_slack_ns,0.006006
dsa_slice,synth_cells,63707
dsa_slice,timed_endpoints,55172
dsa_slice,wire_length_um,563843
dsa_top,bench_dirty_miss_cycles,114
dsa_top,bench_hit_latency_cycles,7
dsa_top,bench_idle_end_ns,5509
dsa_top,bench_idle_start_ns,805
dsa_top,bench_lanes,4
dsa_top,bench_miss_cycles,112
dsa_top,bench_partial_tile_cycles,30.53
dsa_top,bench_read_tile_cycles,15.99
dsa_top,bench_tile_cycles,16
dsa_top,bench_window_end_ns,24660.1
dsa_top,bench_window_start_ns,2761.8
dsa_top,bench_write_tile_cycles,16
dsa_top,cell_area_um2,14356.3
dsa_top,core_area_um2,196055
dsa_top,die_area_um2,200068
dsa_top,excepted_endpoints,336
dsa_top,exceptions,12
dsa_top,full_tile_lane_cycles,64
dsa_top,hold_slack_ns,0.002456
dsa_top,max_delays_ns,1.176
dsa_top,partial_tile_lane_cycles,122.12
dsa_top,period_ns,1.176
dsa_top,power_mw,137.625
dsa_top,setup_slack_ns,0.001807
dsa_top,synth_cells,45745
dsa_top,timed_endpoints,77055
dsa_top,wire_length_um,2.04524e+06
