name,figure,value
yushan_dds,bench_busy_end_ns,16596.7
yushan_dds,bench_busy_start_ns,15019.6
yushan_dds,bench_cycles,24919
yushan_dds,bench_cycles_per_sample,2
yushan_dds,bench_reg_ack_cycles_max,7
yushan_dds,bench_reset_1_points,84
yushan_dds,bench_reset_2_points,84
yushan_dds,bench_reset_3_points,84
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
yushan_dds_g16,bench_busy_end_ns,15600
yushan_dds_g16,bench_busy_start_ns,14117.6
yushan_dds_g16,bench_cycles,24919
yushan_dds_g16,bench_cycles_per_sample,2
yushan_dds_g16,bench_reg_ack_cycles_max,7
yushan_dds_g16,bench_reset_1_points,84
yushan_dds_g16,bench_reset_2_points,84
yushan_dds_g16,bench_reset_3_points,84
yushan_dds_g16,bench_tones,120
yushan_dds_g16,cell_area_um2,3121.69
yushan_dds_g16,core_area_um2,71278.7
yushan_dds_g16,die_area_um2,72330.9
yushan_dds_g16,excepted_endpoints,410
yushan_dds_g16,exceptions,15
yushan_dds_g16,hold_slack_ns,0.009448
yushan_dds_g16,max_delays_ns,94.875
yushan_dds_g16,period_ns,0.625
yushan_dds_g16,power_mw,266.313
yushan_dds_g16,setup_slack_ns,0.0144
yushan_dds_g16,synth_cells,16357
yushan_dds_g16,timed_endpoints,19350
yushan_dds_g16,wire_length_um,134534
yushan_tile,bench_busy_end_ns,16596.7
yushan_tile,bench_busy_start_ns,15019.6
yushan_tile,bench_cycles,24919
yushan_tile,bench_cycles_per_sample,2
yushan_tile,bench_reg_ack_cycles_max,7
yushan_tile,bench_reset_1_points,84
yushan_tile,bench_reset_2_points,84
yushan_tile,bench_reset_3_points,84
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
yushan_tile_g16,bench_busy_end_ns,15600
yushan_tile_g16,bench_busy_start_ns,14117.6
yushan_tile_g16,bench_cycles,24919
yushan_tile_g16,bench_cycles_per_sample,2
yushan_tile_g16,bench_reg_ack_cycles_max,7
yushan_tile_g16,bench_reset_1_points,84
yushan_tile_g16,bench_reset_2_points,84
yushan_tile_g16,bench_reset_3_points,84
yushan_tile_g16,bench_tones,120
yushan_tile_g16,cell_area_um2,3667.77
yushan_tile_g16,core_area_um2,4702.92
yushan_tile_g16,die_area_um2,4979.13
yushan_tile_g16,excepted_endpoints,0
yushan_tile_g16,exceptions,4
yushan_tile_g16,hold_slack_ns,0.006967
yushan_tile_g16,period_ns,0.625
yushan_tile_g16,power_mw,19.3881
yushan_tile_g16,setup_slack_ns,0.017182
yushan_tile_g16,synth_cells,20262
yushan_tile_g16,timed_endpoints,17670
yushan_tile_g16,wire_length_um,77192.9
