name,figure,value
twe_shard,bench_cycles,15141
twe_shard,bench_one_bank_commands_per_cycle,0.25
twe_shard,bench_shard_commands_per_cycle,0.3023
twe_shard,bench_shard_pops_per_cycle,0.2507
twe_shard,bench_window_end_ns,10858.1
twe_shard,bench_window_start_ns,1962.1
twe_shard,cell_area_um2,1768.5
twe_shard,core_area_um2,11595.6
twe_shard,die_area_um2,12649.8
twe_shard,excepted_endpoints,0
twe_shard,exceptions,4
twe_shard,hold_slack_ns,0.013727
twe_shard,period_ns,1.111
twe_shard,power_mw,47.6086
twe_shard,setup_slack_ns,0.029937
twe_shard,synth_cells,9905
twe_shard,timed_endpoints,8222
twe_shard,wire_length_um,145687
