name,figure,value
mu_sched,bench_list_depth,40
mu_sched,bench_round_cycles_max,43
mu_sched,cell_area_um2,6996.33
mu_sched,core_area_um2,33898.8
mu_sched,die_area_um2,35522
mu_sched,excepted_endpoints,1774
mu_sched,exceptions,15
mu_sched,hold_slack_ns,-0.006714
mu_sched,max_delays_ns,13.611
mu_sched,period_ns,1.111
mu_sched,power_mw,74.9212
mu_sched,round_cycles_over_depth,3
mu_sched,setup_slack_ns,0.017219
mu_sched,synth_cells,45160
mu_sched,timed_endpoints,41423
mu_sched,wire_length_um,316524
