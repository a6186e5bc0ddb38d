name,figure,value
raid_engine,bench_burst_children_per_100_cycles,400
raid_engine,bench_first_child_latency_cycles,12
raid_engine,bench_raid5_sustained_children_per_100_cycles,200
raid_engine,bench_requests_per_100_cycles,100
raid_engine,bench_sustained_children_per_100_cycles,200
raid_engine,cell_area_um2,826834
raid_engine,core_area_um2,5.9206e+06
raid_engine,die_area_um2,6.02402e+06
raid_engine,excepted_endpoints,3848
raid_engine,exceptions,20
raid_engine,hold_slack_ns,0.030244
raid_engine,max_delays_ns,52.5
raid_engine,period_ns,12.5
raid_engine,power_mw,168.569
raid_engine,setup_slack_ns,0.064786
raid_engine,synth_cells,44728
raid_engine,timed_endpoints,68574
raid_engine,wire_length_um,5.05968e+06
