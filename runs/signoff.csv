name,figure,value
hit_partition,bench_partition_hits_per_kcycle,1000
hit_partition,bench_steady_end_ns,378572
hit_partition,bench_steady_start_ns,313292
hit_partition,cell_area_um2,427416
hit_partition,core_area_um2,1.06425e+06
hit_partition,die_area_um2,1.09085e+06
hit_partition,excepted_endpoints,0
hit_partition,exceptions,5
hit_partition,hold_slack_ns,0.080546
hit_partition,period_ns,8.333
hit_partition,power_mw,19.8752
hit_partition,setup_slack_ns,0.133574
hit_partition,synth_cells,13586
hit_partition,timed_endpoints,15744
hit_partition,wire_length_um,1.82124e+06
ishim_hf,bench_cycles,10397
ishim_hf,bench_idle_end_ns,25336
ishim_hf,bench_idle_start_ns,337
ishim_hf,bench_uplink_hits_per_kcycle,1981
ishim_hf,bench_workload_end_ns,83134
ishim_hf,bench_workload_start_ns,33136
ishim_hf,cell_area_um2,499183
ishim_hf,core_area_um2,6.59849e+06
ishim_hf,die_area_um2,6.64613e+06
ishim_hf,excepted_endpoints,42
ishim_hf,exceptions,8
ishim_hf,hold_slack_ns,0.049072
ishim_hf,max_delays_ns,2
ishim_hf,period_ns,8.333
ishim_hf,power_mw,153.818
ishim_hf,setup_slack_ns,0.07265
ishim_hf,synth_cells,19491
ishim_hf,timed_endpoints,15517
ishim_hf,wire_length_um,2.50407e+06
