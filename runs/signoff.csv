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
batumira_jd-eco,cell_area_um2,619579
batumira_jd-eco,core_area_um2,3.73726e+06
batumira_jd-eco,die_area_um2,3.77031e+06
batumira_jd-eco,excepted_endpoints,446
batumira_jd-eco,exceptions,8
batumira_jd-eco,hold_slack_ns,0.031544
batumira_jd-eco,max_delays_ns,24
batumira_jd-eco,period_ns,8.138
batumira_jd-eco,power_mw,50.476
batumira_jd-eco,setup_slack_ns,0.158932
batumira_jd-eco,synth_cells,27189
batumira_jd-eco,timed_endpoints,17366
batumira_jd-eco,wire_length_um,2.33066e+06
batumira_jd4,bench_apr_to_ext_cycles,75
batumira_jd4,bench_cycles_per_group,48
batumira_jd4,bench_cycles_per_pass,8448
batumira_jd4,bench_slot_cycles_iter8,82939
batumira_jd4,cell_area_um2,789177
batumira_jd4,core_area_um2,4.06692e+06
batumira_jd4,die_area_um2,4.1014e+06
batumira_jd4,excepted_endpoints,436
batumira_jd4,exceptions,8
batumira_jd4,hold_slack_ns,0.023111
batumira_jd4,max_delays_ns,24
batumira_jd4,period_ns,8.138
batumira_jd4,power_mw,67.0062
batumira_jd4,setup_slack_ns,0.130972
batumira_jd4,synth_cells,36132
batumira_jd4,timed_endpoints,21147
batumira_jd4,wire_length_um,2.84075e+06
batumira_jd4-lp,bench_apr_to_ext_cycles,75
batumira_jd4-lp,bench_cycles_per_group,48
batumira_jd4-lp,bench_cycles_per_pass,8448
batumira_jd4-lp,bench_slot_cycles_iter8,82939
batumira_jd4-lp,cell_area_um2,740010
batumira_jd4-lp,core_area_um2,4.06692e+06
batumira_jd4-lp,die_area_um2,4.1014e+06
batumira_jd4-lp,excepted_endpoints,440
batumira_jd4-lp,exceptions,8
batumira_jd4-lp,hold_slack_ns,0.031686
batumira_jd4-lp,max_delays_ns,24
batumira_jd4-lp,period_ns,8.138
batumira_jd4-lp,power_mw,48.0599
batumira_jd4-lp,setup_slack_ns,0.132923
batumira_jd4-lp,synth_cells,34442
batumira_jd4-lp,timed_endpoints,20495
batumira_jd4-lp,wire_length_um,2.80136e+06
