name,figure,value
dtf_tile,bench_snapshots_per_cycle,8
dtf_tile,bench_sustained_end_ns,45280.1
dtf_tile,bench_sustained_start_ns,42457.9
dtf_tile,cell_area_um2,4461.83
dtf_tile,core_area_um2,7938.81
dtf_tile,die_area_um2,8328.39
dtf_tile,excepted_endpoints,0
dtf_tile,exceptions,7
dtf_tile,hold_slack_ns,0.004562
dtf_tile,period_ns,1.176
dtf_tile,power_mw,9.40173
dtf_tile,setup_slack_ns,0.001783
dtf_tile,synth_cells,31560
dtf_tile,timed_endpoints,22710
dtf_tile,wire_length_um,253796
dtf_top,bench_snapshots_per_cycle,8
dtf_top,bench_sustained_end_ns,45280.1
dtf_top,bench_sustained_start_ns,42457.9
dtf_top,cell_area_um2,2260.94
dtf_top,core_area_um2,98804
dtf_top,die_area_um2,99951.1
dtf_top,excepted_endpoints,496
dtf_top,exceptions,18
dtf_top,hold_slack_ns,0.010313
dtf_top,max_delays_ns,1.176
dtf_top,period_ns,1.176
dtf_top,power_mw,93.9793
dtf_top,setup_slack_ns,0.008633
dtf_top,synth_cells,9866
dtf_top,timed_endpoints,16101
dtf_top,wire_length_um,252392
dtf_top_answer,bench_snapshots_per_cycle,8
dtf_top_answer,bench_sustained_end_ns,45280.1
dtf_top_answer,bench_sustained_start_ns,42457.9
dtf_top_answer,cell_area_um2,2291.92
dtf_top_answer,core_area_um2,98804
dtf_top_answer,die_area_um2,99951.1
dtf_top_answer,excepted_endpoints,502
dtf_top_answer,exceptions,18
dtf_top_answer,hold_slack_ns,0.007411
dtf_top_answer,max_delays_ns,1.176
dtf_top_answer,period_ns,1.176
dtf_top_answer,power_mw,94.0486
dtf_top_answer,setup_slack_ns,0.04354
dtf_top_answer,synth_cells,10136
dtf_top_answer,timed_endpoints,16365
dtf_top_answer,wire_length_um,252483
dtf_top_holdoff,bench_snapshots_per_cycle,8
dtf_top_holdoff,bench_sustained_end_ns,45280.1
dtf_top_holdoff,bench_sustained_start_ns,42457.9
dtf_top_holdoff,cell_area_um2,2275.35
dtf_top_holdoff,core_area_um2,98804
dtf_top_holdoff,die_area_um2,99951.1
dtf_top_holdoff,excepted_endpoints,496
dtf_top_holdoff,exceptions,18
dtf_top_holdoff,hold_slack_ns,0.006287
dtf_top_holdoff,max_delays_ns,1.176
dtf_top_holdoff,period_ns,1.176
dtf_top_holdoff,power_mw,94.0018
dtf_top_holdoff,setup_slack_ns,0.008842
dtf_top_holdoff,synth_cells,9981
dtf_top_holdoff,timed_endpoints,16197
dtf_top_holdoff,wire_length_um,253351
