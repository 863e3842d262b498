name,figure,value
lrc_engine,bench_cycles,10353
lrc_engine,bench_encode_bytes_per_cycle,64
lrc_engine,bench_lane_fifo_bytes_per_cycle,64
lrc_engine,bench_rebuild_bytes_per_cycle,64
lrc_engine,bench_steady_end_ns,10072
lrc_engine,bench_steady_start_ns,1625
lrc_engine,cell_area_um2,9795.86
lrc_engine,core_area_um2,73297.5
lrc_engine,die_area_um2,74593.1
lrc_engine,excepted_endpoints,16
lrc_engine,exceptions,7
lrc_engine,hold_slack_ns,0.007664
lrc_engine,max_delays_ns,8
lrc_engine,period_ns,1
lrc_engine,power_mw,642.421
lrc_engine,setup_slack_ns,0
lrc_engine,synth_cells,44338
lrc_engine,timed_endpoints,67157
lrc_engine,wire_length_um,558439
lrc_engine_eco,bench_cycles,10353
lrc_engine_eco,bench_encode_bytes_per_cycle,64
lrc_engine_eco,bench_lane_fifo_bytes_per_cycle,64
lrc_engine_eco,bench_rebuild_bytes_per_cycle,64
lrc_engine_eco,bench_steady_end_ns,10072
lrc_engine_eco,bench_steady_start_ns,1625
lrc_engine_eco,cell_area_um2,9798.9
lrc_engine_eco,core_area_um2,73297.5
lrc_engine_eco,die_area_um2,74593.1
lrc_engine_eco,excepted_endpoints,16
lrc_engine_eco,exceptions,7
lrc_engine_eco,hold_slack_ns,0.003637
lrc_engine_eco,max_delays_ns,8
lrc_engine_eco,period_ns,1
lrc_engine_eco,power_mw,643.524
lrc_engine_eco,setup_slack_ns,0
lrc_engine_eco,synth_cells,44338
lrc_engine_eco,timed_endpoints,67157
lrc_engine_eco,wire_length_um,558578
lrc_slice,bench_drain_bytes_per_cycle,16
lrc_slice,bench_fill_bytes_per_cycle,16
lrc_slice,cell_area_um2,3015.36
lrc_slice,core_area_um2,12853.2
lrc_slice,die_area_um2,13035.3
lrc_slice,excepted_endpoints,0
lrc_slice,exceptions,1
lrc_slice,hold_slack_ns,0.010421
lrc_slice,period_ns,1
lrc_slice,power_mw,149.607
lrc_slice,setup_slack_ns,0.080185
lrc_slice,synth_cells,16256
lrc_slice,timed_endpoints,15271
lrc_slice,wire_length_um,224959
lrc_slice_eco,bench_cycles,10353
lrc_slice_eco,bench_encode_bytes_per_cycle,64
lrc_slice_eco,bench_lane_fifo_bytes_per_cycle,64
lrc_slice_eco,bench_rebuild_bytes_per_cycle,64
lrc_slice_eco,bench_steady_end_ns,10072
lrc_slice_eco,bench_steady_start_ns,1625
lrc_slice_eco,cell_area_um2,3018.16
lrc_slice_eco,core_area_um2,12853.2
lrc_slice_eco,die_area_um2,13035.3
lrc_slice_eco,excepted_endpoints,0
lrc_slice_eco,exceptions,1
lrc_slice_eco,hold_slack_ns,0.01198
lrc_slice_eco,period_ns,1
lrc_slice_eco,power_mw,146.384
lrc_slice_eco,setup_slack_ns,0.054889
lrc_slice_eco,synth_cells,16256
lrc_slice_eco,timed_endpoints,15271
lrc_slice_eco,wire_length_um,225264
