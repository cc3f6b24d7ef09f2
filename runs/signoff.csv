name,figure,value
batumira_jd,bench_apr_to_ext_cycles,75
batumira_jd,bench_cycles_per_group,48
batumira_jd,cell_area_um2,618621
batumira_jd,core_area_um2,3.73726e+06
batumira_jd,die_area_um2,3.77031e+06
batumira_jd,excepted_endpoints,430
batumira_jd,exceptions,8
batumira_jd,hold_slack_ns,0.032157
batumira_jd,max_delays_ns,24
batumira_jd,period_ns,8.138
batumira_jd,power_mw,50.4274
batumira_jd,setup_slack_ns,0.158972
batumira_jd,synth_cells,27151
batumira_jd,timed_endpoints,17338
batumira_jd,wire_length_um,2.31551e+06
