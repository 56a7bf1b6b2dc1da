name,figure,value
prs,bench_bist_window_end_ns,12468.2
prs,bench_bist_window_start_ns,11038.4
prs,bench_cycles,7767
prs,bench_mpps,450
prs,bench_window_end_ns,8320.83
prs,bench_window_start_ns,6545.46
prs,cell_area_um2,17142.9
prs,core_area_um2,74071.1
prs,die_area_um2,75251.5
prs,excepted_endpoints,1834
prs,exceptions,14
prs,hold_slack_ns,0.00622
prs,max_delays_ns,6.111
prs,multicycles,3
prs,period_ns,1.111
prs,power_mw,50.9873
prs,setup_slack_ns,0.049894
prs,synth_cells,85964
prs,timed_endpoints,151488
prs,wire_length_um,1.32544e+06
