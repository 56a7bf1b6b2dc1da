name,figure,value
prs,bench_bist_window_end_ns,12468.2
prs,bench_bist_window_start_ns,11038.4
prs,bench_cycles,7765
prs,bench_mpps,450
prs,bench_window_end_ns,8318.61
prs,bench_window_start_ns,6543.23
prs,cell_area_um2,17157.5
prs,core_area_um2,74071.1
prs,die_area_um2,75251.5
prs,excepted_endpoints,1826
prs,exceptions,14
prs,hold_slack_ns,0.005619
prs,max_delays_ns,6.111
prs,multicycles,3
prs,period_ns,1.111
prs,power_mw,50.9563
prs,setup_slack_ns,0.051979
prs,synth_cells,86254
prs,timed_endpoints,151506
prs,wire_length_um,1.32283e+06
