name,figure,value
hyalite_rmw,bench_page_cycles,7488
hyalite_rmw,bench_turnover_cycles,288
hyalite_rmw,bench_window_cycles,72
hyalite_rmw,cell_area_um2,13252.1
hyalite_rmw,core_area_um2,62907.2
hyalite_rmw,die_area_um2,65101.9
hyalite_rmw,excepted_endpoints,862
hyalite_rmw,exceptions,17
hyalite_rmw,hold_slack_ns,0.002019
hyalite_rmw,max_delays_ns,1
hyalite_rmw,period_ns,1
hyalite_rmw,power_mw,151.865
hyalite_rmw,setup_slack_ns,0.023263
hyalite_rmw,synth_cells,84324
hyalite_rmw,timed_endpoints,70522
hyalite_rmw,wire_length_um,966508
