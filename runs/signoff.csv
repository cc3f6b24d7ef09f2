name,figure,value
batumira_jd,bench_apr_to_ext_cycles,75
batumira_jd,bench_cycles_per_group,48
batumira_jd,cell_area_um2,618611
batumira_jd,core_area_um2,3.73726e+06
batumira_jd,die_area_um2,3.77031e+06
batumira_jd,excepted_endpoints,430
batumira_jd,exceptions,8
batumira_jd,hold_slack_ns,0.032113
batumira_jd,max_delays_ns,24
batumira_jd,period_ns,8.138
batumira_jd,power_mw,50.426
batumira_jd,setup_slack_ns,0.158967
batumira_jd,synth_cells,27151
batumira_jd,timed_endpoints,17338
batumira_jd,wire_length_um,2.31496e+06
batumira_jd-eco,bench_apr_to_ext_cycles,75
batumira_jd-eco,bench_cycles_per_group,48
batumira_jd-eco,cell_area_um2,619064
batumira_jd-eco,core_area_um2,3.73726e+06
batumira_jd-eco,die_area_um2,3.77031e+06
batumira_jd-eco,excepted_endpoints,438
batumira_jd-eco,exceptions,8
batumira_jd-eco,hold_slack_ns,0.031314
batumira_jd-eco,max_delays_ns,24
batumira_jd-eco,period_ns,8.138
batumira_jd-eco,power_mw,50.4378
batumira_jd-eco,setup_slack_ns,0.158966
batumira_jd-eco,synth_cells,27118
batumira_jd-eco,timed_endpoints,17348
batumira_jd-eco,wire_length_um,2.32181e+06
