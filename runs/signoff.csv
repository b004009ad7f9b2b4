name,figure,value
haar_twe,bench_commands_per_cycle,1
haar_twe,bench_deletes_per_cycle,1
haar_twe,bench_one_bank_commands_per_cycle,0.272
haar_twe,bench_parked_commands_per_cycle,0.3303
haar_twe,bench_shard_commands_per_cycle,0.321
haar_twe,bench_window_end_ns,8705.3
haar_twe,bench_window_start_ns,2033.3
haar_twe,cell_area_um2,1780.68
haar_twe,core_area_um2,135699
haar_twe,die_area_um2,136100
haar_twe,excepted_endpoints,52
haar_twe,exceptions,8
haar_twe,hold_slack_ns,0.006116
haar_twe,max_delays_ns,1.5
haar_twe,period_ns,1.111
haar_twe,power_mw,398.261
haar_twe,setup_slack_ns,0.001465
haar_twe,synth_cells,6222
haar_twe,timed_endpoints,15614
haar_twe,wire_length_um,202244
twe_shard,bench_cycles,15653
twe_shard,bench_one_bank_commands_per_cycle,0.275
twe_shard,bench_parked_commands_per_cycle,0.3225
twe_shard,bench_shard_commands_per_cycle,0.312
twe_shard,bench_shard_pops_per_cycle,0.2507
twe_shard,bench_window_end_ns,10858.1
twe_shard,bench_window_start_ns,1962.1
twe_shard,cell_area_um2,3525.49
twe_shard,core_area_um2,14429.7
twe_shard,die_area_um2,15566.4
twe_shard,excepted_endpoints,0
twe_shard,exceptions,4
twe_shard,hold_slack_ns,0.007793
twe_shard,period_ns,1.111
twe_shard,power_mw,49.3056
twe_shard,setup_slack_ns,0.020188
twe_shard,synth_cells,20761
twe_shard,timed_endpoints,13910
twe_shard,wire_length_um,255301
