name,figure,value
dtf_tile,bench_snapshots_per_cycle,8
dtf_tile,cell_area_um2,4461.83
dtf_tile,core_area_um2,7938.81
dtf_tile,die_area_um2,8328.39
dtf_tile,excepted_endpoints,0
dtf_tile,exceptions,7
dtf_tile,hold_slack_ns,0.004562
dtf_tile,period_ns,1.176
dtf_tile,power_mw,3.9944
dtf_tile,setup_slack_ns,0.001783
dtf_tile,synth_cells,31560
dtf_tile,timed_endpoints,22710
dtf_tile,wire_length_um,253796
