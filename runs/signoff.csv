name,figure,value
balkhash_tmu,bench_config_transfer_hclk,5
balkhash_tmu,bench_cycles_per_segment,2
balkhash_tmu,bench_drain_cycles,533
balkhash_tmu,bench_latency_cycles,14
balkhash_tmu,bench_snapshot_transfer_hclk,10
balkhash_tmu,cell_area_um2,779853
balkhash_tmu,core_area_um2,2.17275e+06
balkhash_tmu,die_area_um2,2.23901e+06
balkhash_tmu,excepted_endpoints,3000
balkhash_tmu,exceptions,9
balkhash_tmu,hold_slack_ns,0.094914
balkhash_tmu,latency_spread_cycles,0
balkhash_tmu,max_delays_ns,12.457
balkhash_tmu,period_ns,6.667
balkhash_tmu,power_mw,34.2814
balkhash_tmu,setup_slack_ns,0.162978
balkhash_tmu,synth_cells,39701
balkhash_tmu,timed_endpoints,33577
balkhash_tmu,wire_length_um,2.92587e+06
balkhash_tmu_4way,bench_config_transfer_hclk,5
balkhash_tmu_4way,bench_cycles_per_segment,2
balkhash_tmu_4way,bench_drain_cycles,533
balkhash_tmu_4way,bench_latency_cycles,14
balkhash_tmu_4way,bench_snapshot_transfer_hclk,10
balkhash_tmu_4way,cell_area_um2,879187
balkhash_tmu_4way,core_area_um2,2.64525e+06
balkhash_tmu_4way,die_area_um2,2.7183e+06
balkhash_tmu_4way,excepted_endpoints,3094
balkhash_tmu_4way,exceptions,9
balkhash_tmu_4way,hold_slack_ns,0.049994
balkhash_tmu_4way,latency_spread_cycles,0
balkhash_tmu_4way,max_delays_ns,12.457
balkhash_tmu_4way,period_ns,6.667
balkhash_tmu_4way,power_mw,41.9876
balkhash_tmu_4way,setup_slack_ns,0.149897
balkhash_tmu_4way,synth_cells,44363
balkhash_tmu_4way,timed_endpoints,37163
balkhash_tmu_4way,wire_length_um,3.38954e+06
