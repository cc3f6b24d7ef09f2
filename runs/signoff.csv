name,figure,value
batumira_jd,bench_apr_to_ext_cycles,75
batumira_jd,bench_cycles_per_group,48
batumira_jd,cell_area_um2,625132
batumira_jd,core_area_um2,3.73726e+06
batumira_jd,die_area_um2,3.77031e+06
batumira_jd,excepted_endpoints,430
batumira_jd,exceptions,8
batumira_jd,hold_slack_ns,0.016605
batumira_jd,max_delays_ns,24
batumira_jd,period_ns,8.138
batumira_jd,power_mw,50.4255
batumira_jd,setup_slack_ns,0.095938
batumira_jd,synth_cells,27151
batumira_jd,timed_endpoints,17338
batumira_jd,wire_length_um,2.33073e+06
batumira_jd-eco,bench_apr_to_ext_cycles,75
batumira_jd-eco,bench_cycles_per_group,48
batumira_jd-eco,cell_area_um2,626080
batumira_jd-eco,core_area_um2,3.73726e+06
batumira_jd-eco,die_area_um2,3.77031e+06
batumira_jd-eco,excepted_endpoints,444
batumira_jd-eco,exceptions,8
batumira_jd-eco,hold_slack_ns,0.017344
batumira_jd-eco,max_delays_ns,24
batumira_jd-eco,period_ns,8.138
batumira_jd-eco,power_mw,50.4817
batumira_jd-eco,setup_slack_ns,0.096847
batumira_jd-eco,synth_cells,27189
batumira_jd-eco,timed_endpoints,17365
batumira_jd-eco,wire_length_um,2.34523e+06
batumira_jd4,bench_apr_to_ext_cycles,75
batumira_jd4,bench_cycles_per_group,48
batumira_jd4,bench_cycles_per_pass,8448
batumira_jd4,bench_slot_cycles_iter8,82939
batumira_jd4,cell_area_um2,795380
batumira_jd4,core_area_um2,4.06692e+06
batumira_jd4,die_area_um2,4.1014e+06
batumira_jd4,excepted_endpoints,436
batumira_jd4,exceptions,8
batumira_jd4,hold_slack_ns,0.023449
batumira_jd4,max_delays_ns,24
batumira_jd4,period_ns,8.138
batumira_jd4,power_mw,67.0602
batumira_jd4,setup_slack_ns,0.19982
batumira_jd4,synth_cells,36132
batumira_jd4,timed_endpoints,21147
batumira_jd4,wire_length_um,2.85723e+06
batumira_jd4-lp,bench_apr_to_ext_cycles,75
batumira_jd4-lp,bench_cycles_per_group,48
batumira_jd4-lp,bench_cycles_per_pass,8448
batumira_jd4-lp,bench_slot_cycles_iter8,82939
batumira_jd4-lp,cell_area_um2,746571
batumira_jd4-lp,core_area_um2,4.06692e+06
batumira_jd4-lp,die_area_um2,4.1014e+06
batumira_jd4-lp,excepted_endpoints,440
batumira_jd4-lp,exceptions,8
batumira_jd4-lp,hold_slack_ns,0.025546
batumira_jd4-lp,max_delays_ns,24
batumira_jd4-lp,period_ns,8.138
batumira_jd4-lp,power_mw,48.1557
batumira_jd4-lp,setup_slack_ns,0.062125
batumira_jd4-lp,synth_cells,34442
batumira_jd4-lp,timed_endpoints,20495
batumira_jd4-lp,wire_length_um,2.81917e+06
