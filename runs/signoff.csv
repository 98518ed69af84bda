name,figure,value
dcs_partition,bench_cycles,2872
dcs_partition,bench_hot_commit_rate,1
dcs_partition,bench_read_latency_max,8
dcs_partition,bench_read_rate,1
dcs_partition,bench_update_rate,2
dcs_partition,cell_area_um2,3922.56
dcs_partition,core_area_um2,9381.01
dcs_partition,die_area_um2,9426.99
dcs_partition,excepted_endpoints,0
dcs_partition,exceptions,2
dcs_partition,hold_slack_ns,0.008224
dcs_partition,period_ns,1.1765
dcs_partition,power_mw,51.3527
dcs_partition,setup_slack_ns,0.038786
dcs_partition,synth_cells,27703
dcs_partition,timed_endpoints,14928
dcs_partition,wire_length_um,190742
havelock_dcs,bench_cycles,2872
havelock_dcs,bench_hot_commit_rate,1
havelock_dcs,bench_read_latency_max,8
havelock_dcs,bench_read_rate,1
havelock_dcs,bench_update_rate,2
havelock_dcs,cell_area_um2,1434.58
havelock_dcs,core_area_um2,46032.1
havelock_dcs,die_area_um2,46032.1
havelock_dcs,excepted_endpoints,8
havelock_dcs,exceptions,6
havelock_dcs,hold_slack_ns,0.009711
havelock_dcs,max_delays_ns,1.1765
havelock_dcs,period_ns,1.1765
havelock_dcs,power_mw,209.329
havelock_dcs,setup_slack_ns,0.167115
havelock_dcs,synth_cells,6553
havelock_dcs,timed_endpoints,9304
havelock_dcs,wire_length_um,122028
