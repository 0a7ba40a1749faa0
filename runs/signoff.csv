name,figure,value
hit_partition,bench_partition_hits_per_kcycle,1000
hit_partition,bench_steady_end_ns,378572
hit_partition,bench_steady_start_ns,313292
hit_partition,cell_area_um2,413242
hit_partition,core_area_um2,1.06425e+06
hit_partition,die_area_um2,1.09085e+06
hit_partition,excepted_endpoints,0
hit_partition,exceptions,5
hit_partition,hold_slack_ns,0.067296
hit_partition,period_ns,8.333
hit_partition,power_mw,19.7571
hit_partition,setup_slack_ns,0.196604
hit_partition,synth_cells,13586
hit_partition,timed_endpoints,15744
hit_partition,wire_length_um,1.6446e+06
