name,figure,value
prs,bench_cycles,7755
prs,bench_mpps,450
prs,bench_window_end_ns,8320.83
prs,bench_window_start_ns,6545.46
prs,cell_area_um2,17205.8
prs,core_area_um2,74071.1
prs,die_area_um2,75251.5
prs,excepted_endpoints,1830
prs,exceptions,14
prs,hold_slack_ns,0.006638
prs,max_delays_ns,6.111
prs,multicycles,3
prs,period_ns,1.111
prs,power_mw,53.0584
prs,setup_slack_ns,0.056013
prs,synth_cells,85736
prs,timed_endpoints,151281
prs,wire_length_um,1.33969e+06
