name,figure,value
dcs_partition,bench_cycles,2872
dcs_partition,bench_hot_commit_rate,1
dcs_partition,bench_read_latency_max,8
dcs_partition,bench_read_rate,1
dcs_partition,bench_update_rate,2
dcs_partition,cell_area_um2,4143.53
dcs_partition,core_area_um2,9381.01
dcs_partition,die_area_um2,9426.99
dcs_partition,excepted_endpoints,0
dcs_partition,exceptions,1
dcs_partition,hold_slack_ns,0.013028
dcs_partition,period_ns,1.1765
dcs_partition,power_mw,51.5621
dcs_partition,setup_slack_ns,0.065273
dcs_partition,synth_cells,27703
dcs_partition,timed_endpoints,18398
dcs_partition,wire_length_um,199655
dcs_partition_900,bench_cycles,2872
dcs_partition_900,bench_hot_commit_rate,1
dcs_partition_900,bench_read_latency_max,8
dcs_partition_900,bench_read_rate,1
dcs_partition_900,bench_update_rate,2
dcs_partition_900,cell_area_um2,4143.53
dcs_partition_900,core_area_um2,9381.01
dcs_partition_900,die_area_um2,9426.99
dcs_partition_900,excepted_endpoints,0
dcs_partition_900,exceptions,1
dcs_partition_900,hold_slack_ns,0.013028
dcs_partition_900,period_ns,1.1111
dcs_partition_900,power_mw,53.4443
dcs_partition_900,setup_slack_ns,0.023873
dcs_partition_900,synth_cells,27703
dcs_partition_900,timed_endpoints,18398
dcs_partition_900,wire_length_um,199655
dcs_partition_eco1,bench_cycles,2872
dcs_partition_eco1,bench_hot_commit_rate,1
dcs_partition_eco1,bench_read_latency_max,8
dcs_partition_eco1,bench_read_rate,1
dcs_partition_eco1,bench_update_rate,2
dcs_partition_eco1,cell_area_um2,4143.53
dcs_partition_eco1,core_area_um2,9381.01
dcs_partition_eco1,die_area_um2,9426.99
dcs_partition_eco1,excepted_endpoints,0
dcs_partition_eco1,exceptions,1
dcs_partition_eco1,hold_slack_ns,0.012985
dcs_partition_eco1,period_ns,1.1765
dcs_partition_eco1,power_mw,51.5653
dcs_partition_eco1,setup_slack_ns,0.065434
dcs_partition_eco1,synth_cells,27817
dcs_partition_eco1,timed_endpoints,18413
dcs_partition_eco1,wire_length_um,201750
dcs_partition_eco1_900,bench_cycles,2872
dcs_partition_eco1_900,bench_hot_commit_rate,1
dcs_partition_eco1_900,bench_read_latency_max,8
dcs_partition_eco1_900,bench_read_rate,1
dcs_partition_eco1_900,bench_update_rate,2
dcs_partition_eco1_900,cell_area_um2,4143.53
dcs_partition_eco1_900,core_area_um2,9381.01
dcs_partition_eco1_900,die_area_um2,9426.99
dcs_partition_eco1_900,excepted_endpoints,0
dcs_partition_eco1_900,exceptions,1
dcs_partition_eco1_900,hold_slack_ns,0.012985
dcs_partition_eco1_900,period_ns,1.1111
dcs_partition_eco1_900,power_mw,53.4477
dcs_partition_eco1_900,setup_slack_ns,0.024034
dcs_partition_eco1_900,synth_cells,27817
dcs_partition_eco1_900,timed_endpoints,18413
dcs_partition_eco1_900,wire_length_um,201750
havelock_dcs,bench_cycles,2872
havelock_dcs,bench_hot_commit_rate,1
havelock_dcs,bench_read_latency_max,8
havelock_dcs,bench_read_rate,1
havelock_dcs,bench_update_rate,2
havelock_dcs,cell_area_um2,1651.84
havelock_dcs,core_area_um2,46032.1
havelock_dcs,die_area_um2,46032.1
havelock_dcs,excepted_endpoints,8
havelock_dcs,exceptions,5
havelock_dcs,hold_slack_ns,0.014432
havelock_dcs,max_delays_ns,1.1765
havelock_dcs,period_ns,1.1765
havelock_dcs,power_mw,210.272
havelock_dcs,setup_slack_ns,0.163228
havelock_dcs,synth_cells,6553
havelock_dcs,timed_endpoints,11166
havelock_dcs,wire_length_um,126699
havelock_dcs_900,bench_cycles,2872
havelock_dcs_900,bench_hot_commit_rate,1
havelock_dcs_900,bench_read_latency_max,8
havelock_dcs_900,bench_read_rate,1
havelock_dcs_900,bench_update_rate,2
havelock_dcs_900,cell_area_um2,1651.84
havelock_dcs_900,core_area_um2,46032.1
havelock_dcs_900,die_area_um2,46032.1
havelock_dcs_900,excepted_endpoints,8
havelock_dcs_900,exceptions,5
havelock_dcs_900,hold_slack_ns,0.014432
havelock_dcs_900,max_delays_ns,1.1111
havelock_dcs_900,period_ns,1.1111
havelock_dcs_900,power_mw,218.031
havelock_dcs_900,setup_slack_ns,0.132029
havelock_dcs_900,synth_cells,6553
havelock_dcs_900,timed_endpoints,11166
havelock_dcs_900,wire_length_um,126699
havelock_dcs_eco1,bench_cycles,2872
havelock_dcs_eco1,bench_hot_commit_rate,1
havelock_dcs_eco1,bench_read_latency_max,8
havelock_dcs_eco1,bench_read_rate,1
havelock_dcs_eco1,bench_update_rate,2
havelock_dcs_eco1,cell_area_um2,1651.84
havelock_dcs_eco1,core_area_um2,46032.1
havelock_dcs_eco1,die_area_um2,46032.1
havelock_dcs_eco1,excepted_endpoints,8
havelock_dcs_eco1,exceptions,5
havelock_dcs_eco1,hold_slack_ns,0.014432
havelock_dcs_eco1,max_delays_ns,1.1765
havelock_dcs_eco1,period_ns,1.1765
havelock_dcs_eco1,power_mw,210.286
havelock_dcs_eco1,setup_slack_ns,0.157384
havelock_dcs_eco1,synth_cells,6511
havelock_dcs_eco1,timed_endpoints,11171
havelock_dcs_eco1,wire_length_um,127242
havelock_dcs_eco1_900,bench_cycles,2872
havelock_dcs_eco1_900,bench_hot_commit_rate,1
havelock_dcs_eco1_900,bench_read_latency_max,8
havelock_dcs_eco1_900,bench_read_rate,1
havelock_dcs_eco1_900,bench_update_rate,2
havelock_dcs_eco1_900,cell_area_um2,1651.84
havelock_dcs_eco1_900,core_area_um2,46032.1
havelock_dcs_eco1_900,die_area_um2,46032.1
havelock_dcs_eco1_900,excepted_endpoints,8
havelock_dcs_eco1_900,exceptions,5
havelock_dcs_eco1_900,hold_slack_ns,0.014432
havelock_dcs_eco1_900,max_delays_ns,1.1111
havelock_dcs_eco1_900,period_ns,1.1111
havelock_dcs_eco1_900,power_mw,218.046
havelock_dcs_eco1_900,setup_slack_ns,0.123983
havelock_dcs_eco1_900,synth_cells,6511
havelock_dcs_eco1_900,timed_endpoints,11171
havelock_dcs_eco1_900,wire_length_um,127242
