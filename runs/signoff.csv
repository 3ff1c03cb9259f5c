name,figure,value
copepod_tct,bench_ack_to_commit_cycles,12
copepod_tct,bench_commits_per_cycle,1
copepod_tct,bench_cycles,2543
copepod_tct,bench_events_per_cycle,16
copepod_tct,bench_peak_from_ns,323.6
copepod_tct,bench_peak_to_ns,2323.6
copepod_tct,cell_area_um2,12901.3
copepod_tct,core_area_um2,32281.3
copepod_tct,die_area_um2,32805
copepod_tct,excepted_endpoints,102176
copepod_tct,exceptions,22
copepod_tct,hold_slack_ns,-0.140273
copepod_tct,max_delays_ns,15
copepod_tct,multicycles,28
copepod_tct,period_ns,1
copepod_tct,power_mw,121.858
copepod_tct,setup_slack_ns,-0.720457
copepod_tct,synth_cells,74653
copepod_tct,timed_endpoints,156102
copepod_tct,wire_length_um,1.08385e+06
