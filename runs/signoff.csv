name,figure,value
cfu,bench_cycles_per_command,7.5385
cfu,bench_idle_issue_cycles,8
cfu,bench_reissue_gap_cycles,10
cfu,cell_area_um2,6491.26
cfu,core_area_um2,35777.6
cfu,die_area_um2,36279.7
cfu,excepted_endpoints,336
cfu,exceptions,14
cfu,hold_slack_ns,0.010461
cfu,max_delays_ns,11.25
cfu,period_ns,1.25
cfu,power_mw,47.6476
cfu,setup_slack_ns,0.078738
cfu,synth_cells,37866
cfu,timed_endpoints,35854
cfu,wire_length_um,464343
