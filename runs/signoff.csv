name,figure,value
mu_sched,bench_list_depth,40
mu_sched,bench_round_cycles_max,43
mu_sched,cell_area_um2,6618.01
mu_sched,core_area_um2,33898.8
mu_sched,die_area_um2,35522
mu_sched,excepted_endpoints,1786
mu_sched,exceptions,15
mu_sched,hold_slack_ns,0.003307
mu_sched,max_delays_ns,13.611
mu_sched,period_ns,1.111
mu_sched,power_mw,74.7218
mu_sched,round_cycles_over_depth,3
mu_sched,setup_slack_ns,0.033775
mu_sched,synth_cells,42274
mu_sched,timed_endpoints,41429
mu_sched,wire_length_um,310474
