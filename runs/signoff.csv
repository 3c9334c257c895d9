name,figure,value
l1d_partition,bench_hit_loads_per_core_cycle,1
l1d_partition,bench_local_hit_cycles,9
l1d_partition,bench_remote_hit_beside_fill_beats_cycles,24
l1d_partition,bench_remote_hit_beside_owner_traffic_cycles,12
l1d_partition,bench_remote_hit_cycles,12
l1d_partition,bench_store_stream_hit_loads_per_core_cycle,1
l1d_partition,bench_store_stream_stores_per_cycle,0.335
l1d_partition,cell_area_um2,8339.51
l1d_partition,core_area_um2,30104.3
l1d_partition,die_area_um2,30104.3
l1d_partition,excepted_endpoints,0
l1d_partition,exceptions,4
l1d_partition,hold_slack_ns,0.002937
l1d_partition,period_ns,0.7407
l1d_partition,power_mw,101.486
l1d_partition,setup_slack_ns,0.000732
l1d_partition,synth_cells,32203
l1d_partition,timed_endpoints,63358
l1d_partition,wire_length_um,762863
