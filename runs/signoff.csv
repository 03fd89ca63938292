name,figure,value
mu_sched,bench_list_depth,40
mu_sched,bench_round_cycles_max,43
mu_sched,cell_area_um2,7185.68
mu_sched,core_area_um2,33898.8
mu_sched,die_area_um2,35522
mu_sched,excepted_endpoints,1816
mu_sched,exceptions,15
mu_sched,hold_slack_ns,0.005672
mu_sched,max_delays_ns,13.611
mu_sched,period_ns,1.111
mu_sched,power_mw,75.2664
mu_sched,round_cycles_over_depth,3
mu_sched,setup_slack_ns,0.02618
mu_sched,synth_cells,47379
mu_sched,timed_endpoints,41902
mu_sched,wire_length_um,332288
mu_sched_eco,bench_list_depth,40
mu_sched_eco,bench_round_cycles_max,43
mu_sched_eco,cell_area_um2,7219.83
mu_sched_eco,core_area_um2,33898.8
mu_sched_eco,die_area_um2,35522
mu_sched_eco,eco_cells_added_moved,292
mu_sched_eco,excepted_endpoints,1824
mu_sched_eco,exceptions,15
mu_sched_eco,hold_slack_ns,0.005309
mu_sched_eco,max_delays_ns,13.611
mu_sched_eco,period_ns,1.111
mu_sched_eco,power_mw,75.3261
mu_sched_eco,round_cycles_over_depth,3
mu_sched_eco,setup_slack_ns,0.026107
mu_sched_eco,synth_cells,47196
mu_sched_eco,timed_endpoints,41962
mu_sched_eco,wire_length_um,336796
mu_sched_metal,bench_list_depth,40
mu_sched_metal,bench_round_cycles_max,43
mu_sched_metal,cell_area_um2,7185.68
mu_sched_metal,core_area_um2,33898.8
mu_sched_metal,die_area_um2,35522
mu_sched_metal,excepted_endpoints,1822
mu_sched_metal,exceptions,15
mu_sched_metal,hold_slack_ns,0.005842
mu_sched_metal,max_delays_ns,13.611
mu_sched_metal,metal_cells_changed,0
mu_sched_metal,period_ns,1.111
mu_sched_metal,power_mw,75.2737
mu_sched_metal,round_cycles_over_depth,3
mu_sched_metal,setup_slack_ns,0.025937
mu_sched_metal,synth_cells,47196
mu_sched_metal,timed_endpoints,41925
mu_sched_metal,wire_length_um,333641
