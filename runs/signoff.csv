name,figure,value
dcs_partition,bench_cycles,2872
dcs_partition,bench_hot_commit_rate,1
dcs_partition,bench_read_latency_max,8
dcs_partition,bench_read_rate,1
dcs_partition,bench_update_rate,2
dcs_partition,cell_area_um2,3904.28
dcs_partition,core_area_um2,9381.01
dcs_partition,die_area_um2,9426.99
dcs_partition,excepted_endpoints,0
dcs_partition,exceptions,2
dcs_partition,hold_slack_ns,0.00664
dcs_partition,period_ns,1.1765
dcs_partition,power_mw,51.2462
dcs_partition,setup_slack_ns,0.07804
dcs_partition,synth_cells,27704
dcs_partition,timed_endpoints,14928
dcs_partition,wire_length_um,189818
