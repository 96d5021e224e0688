name,figure,value
balkhash_tmu,bench_config_transfer_hclk,5
balkhash_tmu,bench_cycles_per_segment,2
balkhash_tmu,bench_drain_cycles,532
balkhash_tmu,bench_latency_cycles,14
balkhash_tmu,bench_snapshot_transfer_hclk,10
balkhash_tmu,cell_area_um2,808546
balkhash_tmu,core_area_um2,2.17275e+06
balkhash_tmu,die_area_um2,2.23901e+06
balkhash_tmu,excepted_endpoints,2604
balkhash_tmu,exceptions,8
balkhash_tmu,hold_slack_ns,0.115215
balkhash_tmu,latency_spread_cycles,0
balkhash_tmu,max_delays_ns,7
balkhash_tmu,period_ns,7.142
balkhash_tmu,power_mw,33.4483
balkhash_tmu,setup_slack_ns,0.37197
balkhash_tmu,synth_cells,38981
balkhash_tmu,timed_endpoints,34607
balkhash_tmu,wire_length_um,2.67289e+06
balkhash_tmu-eco,bench_config_transfer_hclk,5
balkhash_tmu-eco,bench_cycles_per_segment,2
balkhash_tmu-eco,bench_drain_cycles,532
balkhash_tmu-eco,bench_latency_cycles,14
balkhash_tmu-eco,bench_snapshot_transfer_hclk,10
balkhash_tmu-eco,cell_area_um2,808546
balkhash_tmu-eco,core_area_um2,2.17275e+06
balkhash_tmu-eco,die_area_um2,2.23901e+06
balkhash_tmu-eco,excepted_endpoints,2606
balkhash_tmu-eco,exceptions,8
balkhash_tmu-eco,hold_slack_ns,0.077041
balkhash_tmu-eco,latency_spread_cycles,0
balkhash_tmu-eco,max_delays_ns,7
balkhash_tmu-eco,period_ns,7.142
balkhash_tmu-eco,power_mw,33.4496
balkhash_tmu-eco,setup_slack_ns,0.371712
balkhash_tmu-eco,synth_cells,38914
balkhash_tmu-eco,timed_endpoints,34611
balkhash_tmu-eco,wire_length_um,2.67533e+06
