name,figure,value
l1d_partition,bench_hit_loads_per_core_cycle,1
l1d_partition,bench_local_hit_cycles,9
l1d_partition,bench_remote_hit_beside_fill_beats_cycles,24
l1d_partition,bench_remote_hit_beside_owner_store_cycles,12
l1d_partition,bench_remote_hit_beside_owner_traffic_cycles,12
l1d_partition,bench_remote_hit_cycles,12
l1d_partition,bench_store_stream_hit_loads_per_core_cycle,1
l1d_partition,bench_store_stream_stores_per_cycle,0.335
l1d_partition,cell_area_um2,8633.55
l1d_partition,core_area_um2,29997.9
l1d_partition,die_area_um2,29997.9
l1d_partition,excepted_endpoints,0
l1d_partition,exceptions,4
l1d_partition,hold_slack_ns,0.004462
l1d_partition,period_ns,0.7407
l1d_partition,power_mw,101.988
l1d_partition,setup_slack_ns,0.00014
l1d_partition,synth_cells,32094
l1d_partition,timed_endpoints,63392
l1d_partition,wire_length_um,791179
l1d_partition_b0,bench_hit_loads_per_core_cycle,1
l1d_partition_b0,bench_local_hit_cycles,9
l1d_partition_b0,bench_remote_hit_beside_fill_beats_cycles,24
l1d_partition_b0,bench_remote_hit_beside_owner_store_cycles,12
l1d_partition_b0,bench_remote_hit_beside_owner_traffic_cycles,12
l1d_partition_b0,bench_remote_hit_cycles,12
l1d_partition_b0,bench_store_stream_hit_loads_per_core_cycle,1
l1d_partition_b0,bench_store_stream_stores_per_cycle,0.335
l1d_partition_b0,cell_area_um2,8654.86
l1d_partition_b0,core_area_um2,29997.9
l1d_partition_b0,die_area_um2,29997.9
l1d_partition_b0,excepted_endpoints,0
l1d_partition_b0,exceptions,4
l1d_partition_b0,hold_slack_ns,0.004472
l1d_partition_b0,period_ns,0.7407
l1d_partition_b0,power_mw,102.029
l1d_partition_b0,setup_slack_ns,0.001034
l1d_partition_b0,synth_cells,32149
l1d_partition_b0,timed_endpoints,63440
l1d_partition_b0,wire_length_um,792947
lorgues_l1d,bench_hit_loads_per_core_cycle,1
lorgues_l1d,bench_local_hit_cycles,9
lorgues_l1d,bench_remote_hit_beside_fill_beats_cycles,24
lorgues_l1d,bench_remote_hit_beside_owner_store_cycles,12
lorgues_l1d,bench_remote_hit_beside_owner_traffic_cycles,12
lorgues_l1d,bench_remote_hit_cycles,12
lorgues_l1d,bench_store_stream_hit_loads_per_core_cycle,1
lorgues_l1d,bench_store_stream_stores_per_cycle,0.335
lorgues_l1d,cell_area_um2,18868.5
lorgues_l1d,core_area_um2,214759
lorgues_l1d,die_area_um2,214759
lorgues_l1d,excepted_endpoints,5492
lorgues_l1d,exceptions,24
lorgues_l1d,hold_slack_ns,0.009275
lorgues_l1d,max_delays_ns,13.2407
lorgues_l1d,period_ns,0.7407
lorgues_l1d,power_mw,512.593
lorgues_l1d,setup_slack_ns,0.002108
lorgues_l1d,synth_cells,83505
lorgues_l1d,timed_endpoints,106760
lorgues_l1d,wire_length_um,3.43011e+06
lorgues_l1d_b0,bench_hit_loads_per_core_cycle,1
lorgues_l1d_b0,bench_local_hit_cycles,9
lorgues_l1d_b0,bench_remote_hit_beside_fill_beats_cycles,24
lorgues_l1d_b0,bench_remote_hit_beside_owner_store_cycles,12
lorgues_l1d_b0,bench_remote_hit_beside_owner_traffic_cycles,12
lorgues_l1d_b0,bench_remote_hit_cycles,12
lorgues_l1d_b0,bench_store_stream_hit_loads_per_core_cycle,1
lorgues_l1d_b0,bench_store_stream_stores_per_cycle,0.335
lorgues_l1d_b0,cell_area_um2,18868.5
lorgues_l1d_b0,core_area_um2,214759
lorgues_l1d_b0,die_area_um2,214759
lorgues_l1d_b0,excepted_endpoints,5492
lorgues_l1d_b0,exceptions,24
lorgues_l1d_b0,hold_slack_ns,0.009275
lorgues_l1d_b0,max_delays_ns,13.2407
lorgues_l1d_b0,period_ns,0.7407
lorgues_l1d_b0,power_mw,512.757
lorgues_l1d_b0,setup_slack_ns,0.002108
lorgues_l1d_b0,synth_cells,83505
lorgues_l1d_b0,timed_endpoints,106760
lorgues_l1d_b0,wire_length_um,3.43011e+06
