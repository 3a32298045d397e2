name,figure,value
pfe_engine,bench_capacity_headers,180
pfe_engine,bench_cycles,6738
pfe_engine,bench_cyclic_latency_worst_cycles,4623
pfe_engine,bench_cyclic_rule,2954
pfe_engine,bench_headers,6508
pfe_engine,bench_latency_mean_cycles,98
pfe_engine,bench_latency_worst_cycles,98
pfe_engine,bench_mbist_cycles,3897
pfe_engine,bench_mbist_done_ns,2970
pfe_engine,bench_mbist_run_after_beat_cycles,8
pfe_engine,bench_overtaken_worst,13
pfe_engine,bench_packets_per_kilocycle,1000
pfe_engine,bench_unbalanced_bound_per_kilocycle,571
pfe_engine,bench_unbalanced_packets_per_kilocycle,572
pfe_engine,cell_area_um2,2362.11
pfe_engine,core_area_um2,110813
pfe_engine,die_area_um2,111543
pfe_engine,excepted_endpoints,552
pfe_engine,exceptions,12
pfe_engine,hold_slack_ns,0.009696
pfe_engine,max_delays_ns,1.111
pfe_engine,period_ns,1.111
pfe_engine,power_mw,183.246
pfe_engine,setup_slack_ns,0.089172
pfe_engine,synth_cells,7723
pfe_engine,timed_endpoints,38994
pfe_engine,wire_length_um,398166
pfe_engine_eco,bench_capacity_headers,180
pfe_engine_eco,bench_cycles,6738
pfe_engine_eco,bench_cyclic_latency_worst_cycles,4623
pfe_engine_eco,bench_cyclic_rule,2954
pfe_engine_eco,bench_headers,6508
pfe_engine_eco,bench_latency_mean_cycles,98
pfe_engine_eco,bench_latency_worst_cycles,98
pfe_engine_eco,bench_mbist_cycles,3897
pfe_engine_eco,bench_mbist_done_ns,2970
pfe_engine_eco,bench_mbist_run_after_beat_cycles,8
pfe_engine_eco,bench_overtaken_worst,13
pfe_engine_eco,bench_packets_per_kilocycle,1000
pfe_engine_eco,bench_unbalanced_bound_per_kilocycle,571
pfe_engine_eco,bench_unbalanced_packets_per_kilocycle,572
pfe_engine_eco,cell_area_um2,2362.11
pfe_engine_eco,core_area_um2,110813
pfe_engine_eco,die_area_um2,111543
pfe_engine_eco,excepted_endpoints,552
pfe_engine_eco,exceptions,12
pfe_engine_eco,hold_slack_ns,0.009696
pfe_engine_eco,max_delays_ns,1.111
pfe_engine_eco,period_ns,1.111
pfe_engine_eco,power_mw,183.26
pfe_engine_eco,setup_slack_ns,0.089172
pfe_engine_eco,synth_cells,7723
pfe_engine_eco,timed_endpoints,38994
pfe_engine_eco,wire_length_um,398166
pfe_partition,bench_capacity_headers,180
pfe_partition,bench_cycles,6738
pfe_partition,bench_cyclic_latency_worst_cycles,4623
pfe_partition,bench_cyclic_rule,2954
pfe_partition,bench_headers,6508
pfe_partition,bench_latency_mean_cycles,98
pfe_partition,bench_latency_worst_cycles,98
pfe_partition,bench_mbist_cycles,3897
pfe_partition,bench_mbist_done_ns,2970
pfe_partition,bench_mbist_run_after_beat_cycles,8
pfe_partition,bench_overtaken_worst,13
pfe_partition,bench_packets_per_kilocycle,1000
pfe_partition,bench_unbalanced_bound_per_kilocycle,571
pfe_partition,bench_unbalanced_packets_per_kilocycle,572
pfe_partition,cell_area_um2,2245.92
pfe_partition,core_area_um2,9810.36
pfe_partition,die_area_um2,11644.8
pfe_partition,excepted_endpoints,0
pfe_partition,exceptions,7
pfe_partition,hold_slack_ns,0.013055
pfe_partition,period_ns,1.111
pfe_partition,power_mw,21.1572
pfe_partition,setup_slack_ns,0.158863
pfe_partition,synth_cells,10666
pfe_partition,timed_endpoints,26381
pfe_partition,wire_length_um,137146
pfe_partition_eco,bench_capacity_headers,180
pfe_partition_eco,bench_cycles,6738
pfe_partition_eco,bench_cyclic_latency_worst_cycles,4623
pfe_partition_eco,bench_cyclic_rule,2954
pfe_partition_eco,bench_headers,6508
pfe_partition_eco,bench_latency_mean_cycles,98
pfe_partition_eco,bench_latency_worst_cycles,98
pfe_partition_eco,bench_mbist_cycles,3897
pfe_partition_eco,bench_mbist_done_ns,2970
pfe_partition_eco,bench_mbist_run_after_beat_cycles,8
pfe_partition_eco,bench_overtaken_worst,13
pfe_partition_eco,bench_packets_per_kilocycle,1000
pfe_partition_eco,bench_unbalanced_bound_per_kilocycle,571
pfe_partition_eco,bench_unbalanced_packets_per_kilocycle,572
pfe_partition_eco,cell_area_um2,2245.92
pfe_partition_eco,core_area_um2,9810.36
pfe_partition_eco,die_area_um2,11644.8
pfe_partition_eco,excepted_endpoints,0
pfe_partition_eco,exceptions,7
pfe_partition_eco,hold_slack_ns,0.012787
pfe_partition_eco,period_ns,1.111
pfe_partition_eco,power_mw,21.1589
pfe_partition_eco,setup_slack_ns,0.158863
pfe_partition_eco,synth_cells,10710
pfe_partition_eco,timed_endpoints,26381
pfe_partition_eco,wire_length_um,137591
