name,figure,value
yushan_dds,bench_busy_end_ns,16596.7
yushan_dds,bench_busy_start_ns,15019.6
yushan_dds,bench_cycles,24919
yushan_dds,bench_cycles_per_sample,2
yushan_dds,bench_reg_ack_cycles_max,7
yushan_dds,bench_reset_1_points,72
yushan_dds,bench_reset_2_points,72
yushan_dds,bench_reset_3_points,72
yushan_dds,bench_tones,120
yushan_dds,cell_area_um2,3126.24
yushan_dds,core_area_um2,71278.7
yushan_dds,die_area_um2,72330.9
yushan_dds,excepted_endpoints,410
yushan_dds,exceptions,15
yushan_dds,hold_slack_ns,0.009122
yushan_dds,max_delays_ns,95.082
yushan_dds,period_ns,0.666667
yushan_dds,power_mw,244.178
yushan_dds,setup_slack_ns,0.035911
yushan_dds,synth_cells,16341
yushan_dds,timed_endpoints,19350
yushan_dds,wire_length_um,141556
yushan_tile,bench_busy_end_ns,16596.7
yushan_tile,bench_busy_start_ns,15019.6
yushan_tile,bench_cycles,24919
yushan_tile,bench_cycles_per_sample,2
yushan_tile,bench_reg_ack_cycles_max,7
yushan_tile,bench_reset_1_points,72
yushan_tile,bench_reset_2_points,72
yushan_tile,bench_reset_3_points,72
yushan_tile,bench_tones,120
yushan_tile,cell_area_um2,3573.78
yushan_tile,core_area_um2,4702.92
yushan_tile,die_area_um2,4979.13
yushan_tile,excepted_endpoints,0
yushan_tile,exceptions,4
yushan_tile,hold_slack_ns,0.007967
yushan_tile,period_ns,0.666667
yushan_tile,power_mw,17.6591
yushan_tile,setup_slack_ns,0.01868
yushan_tile,synth_cells,19480
yushan_tile,timed_endpoints,17670
yushan_tile,wire_length_um,75089.5
