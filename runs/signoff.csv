name,figure,value
balkhash_tmu,bench_config_transfer_hclk,5
balkhash_tmu,bench_cycles_per_segment,2
balkhash_tmu,bench_drain_cycles,533
balkhash_tmu,bench_latency_cycles,14
balkhash_tmu,bench_snapshot_transfer_hclk,10
balkhash_tmu,cell_area_um2,806287
balkhash_tmu,core_area_um2,2.17275e+06
balkhash_tmu,die_area_um2,2.23901e+06
balkhash_tmu,excepted_endpoints,2822
balkhash_tmu,exceptions,8
balkhash_tmu,hold_slack_ns,0.031112
balkhash_tmu,latency_spread_cycles,0
balkhash_tmu,max_delays_ns,6
balkhash_tmu,period_ns,6.667
balkhash_tmu,power_mw,35.6572
balkhash_tmu,setup_slack_ns,0.148212
balkhash_tmu,synth_cells,39499
balkhash_tmu,timed_endpoints,35511
balkhash_tmu,wire_length_um,2.80434e+06
