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
cfu_g1066,bench_cycles_per_command,7.5385
cfu_g1066,bench_idle_issue_cycles,8
cfu_g1066,bench_reissue_gap_cycles,4
cfu_g1066,cell_area_um2,6648.23
cfu_g1066,core_area_um2,35777.6
cfu_g1066,die_area_um2,36279.7
cfu_g1066,excepted_endpoints,336
cfu_g1066,exceptions,14
cfu_g1066,hold_slack_ns,0.008259
cfu_g1066,max_delays_ns,10.937
cfu_g1066,period_ns,0.937
cfu_g1066,power_mw,63.4583
cfu_g1066,setup_slack_ns,0.024439
cfu_g1066,synth_cells,38369
cfu_g1066,timed_endpoints,35908
cfu_g1066,wire_length_um,473896
cfu_g933,bench_cycles_per_command,7.5397
cfu_g933,bench_idle_issue_cycles,8
cfu_g933,bench_reissue_gap_cycles,8
cfu_g933,cell_area_um2,6582.55
cfu_g933,core_area_um2,35777.6
cfu_g933,die_area_um2,36279.7
cfu_g933,excepted_endpoints,336
cfu_g933,exceptions,14
cfu_g933,hold_slack_ns,0.010328
cfu_g933,max_delays_ns,11.07
cfu_g933,period_ns,1.07
cfu_g933,power_mw,55.7522
cfu_g933,setup_slack_ns,0.044022
cfu_g933,synth_cells,38721
cfu_g933,timed_endpoints,35862
cfu_g933,wire_length_um,466395
cfu_leakage,bench_cycles_per_command,7.5385
cfu_leakage,bench_idle_issue_cycles,8
cfu_leakage,bench_reissue_gap_cycles,4
cfu_leakage,cell_area_um2,6648.23
cfu_leakage,core_area_um2,35777.6
cfu_leakage,die_area_um2,36279.7
cfu_leakage,excepted_endpoints,336
cfu_leakage,exceptions,14
cfu_leakage,hold_slack_ns,0.011084
cfu_leakage,max_delays_ns,10.937
cfu_leakage,period_ns,0.937
cfu_leakage,power_mw,62.9568
cfu_leakage,setup_slack_ns,0.015903
cfu_leakage,synth_cells,38369
cfu_leakage,timed_endpoints,35908
cfu_leakage,wire_length_um,473896
cfu_nswp,bench_cycles_per_command,7.5385
cfu_nswp,bench_idle_issue_cycles,8
cfu_nswp,bench_reissue_gap_cycles,10
cfu_nswp,cell_area_um2,6492.34
cfu_nswp,core_area_um2,35777.6
cfu_nswp,die_area_um2,36279.7
cfu_nswp,excepted_endpoints,336
cfu_nswp,exceptions,14
cfu_nswp,hold_slack_ns,0.010461
cfu_nswp,max_delays_ns,11.25
cfu_nswp,period_ns,1.25
cfu_nswp,power_mw,47.6483
cfu_nswp,setup_slack_ns,0.078738
cfu_nswp,synth_cells,38198
cfu_nswp,timed_endpoints,35862
cfu_nswp,wire_length_um,464850
cfu_r17,bench_cycles_per_command,7.5385
cfu_r17,bench_idle_issue_cycles,8
cfu_r17,bench_reissue_gap_cycles,4
cfu_r17,cell_area_um2,6623.78
cfu_r17,core_area_um2,35777.6
cfu_r17,die_area_um2,36279.7
cfu_r17,excepted_endpoints,336
cfu_r17,exceptions,14
cfu_r17,hold_slack_ns,0.011468
cfu_r17,max_delays_ns,10.937
cfu_r17,period_ns,0.937
cfu_r17,power_mw,63.1576
cfu_r17,setup_slack_ns,0.011029
cfu_r17,synth_cells,38913
cfu_r17,timed_endpoints,35936
cfu_r17,wire_length_um,494037
cfu_r18,bench_cycles_per_command,7.5385
cfu_r18,bench_idle_issue_cycles,8
cfu_r18,bench_reissue_gap_cycles,4
cfu_r18,cell_area_um2,6681.58
cfu_r18,core_area_um2,35777.6
cfu_r18,die_area_um2,36279.7
cfu_r18,excepted_endpoints,336
cfu_r18,exceptions,14
cfu_r18,hold_slack_ns,0.011072
cfu_r18,max_delays_ns,10.937
cfu_r18,period_ns,0.937
cfu_r18,power_mw,63.1996
cfu_r18,setup_slack_ns,0.009692
cfu_r18,synth_cells,38965
cfu_r18,timed_endpoints,35936
cfu_r18,wire_length_um,480113
cfu_spare,bench_cycles_per_command,7.5397
cfu_spare,bench_idle_issue_cycles,8
cfu_spare,bench_reissue_gap_cycles,8
cfu_spare,cell_area_um2,6662.8
cfu_spare,core_area_um2,35777.6
cfu_spare,die_area_um2,36279.7
cfu_spare,excepted_endpoints,336
cfu_spare,exceptions,14
cfu_spare,hold_slack_ns,0.010333
cfu_spare,max_delays_ns,11.07
cfu_spare,period_ns,1.07
cfu_spare,power_mw,55.9067
cfu_spare,setup_slack_ns,0.043954
cfu_spare,synth_cells,38721
cfu_spare,timed_endpoints,35862
cfu_spare,wire_length_um,467372
cfu_wzr,bench_cycles_per_command,7.5397
cfu_wzr,bench_idle_issue_cycles,8
cfu_wzr,bench_reissue_gap_cycles,8
cfu_wzr,cell_area_um2,6662.8
cfu_wzr,core_area_um2,35777.6
cfu_wzr,die_area_um2,36279.7
cfu_wzr,excepted_endpoints,336
cfu_wzr,exceptions,14
cfu_wzr,hold_slack_ns,0.010333
cfu_wzr,max_delays_ns,11.07
cfu_wzr,period_ns,1.07
cfu_wzr,power_mw,55.907
cfu_wzr,setup_slack_ns,0.04426
cfu_wzr,synth_cells,38730
cfu_wzr,timed_endpoints,35866
cfu_wzr,wire_length_um,467701
