name,figure,value
copepod_tct,bench_ack_to_commit_cycles,12
copepod_tct,bench_commits_per_cycle,1
copepod_tct,bench_cycles,2543
copepod_tct,bench_events_per_cycle,16
copepod_tct,bench_peak_from_ns,323.6
copepod_tct,bench_peak_to_ns,2323.6
copepod_tct,cell_area_um2,12308.2
copepod_tct,core_area_um2,30569
copepod_tct,die_area_um2,31078.7
copepod_tct,excepted_endpoints,53284
copepod_tct,exceptions,25
copepod_tct,hold_slack_ns,-0.054775
copepod_tct,max_delays_ns,15
copepod_tct,multicycles,28
copepod_tct,period_ns,1
copepod_tct,power_mw,120.692
copepod_tct,setup_slack_ns,-0.205373
copepod_tct,synth_cells,75822
copepod_tct,timed_endpoints,134529
copepod_tct,wire_length_um,1.02161e+06
