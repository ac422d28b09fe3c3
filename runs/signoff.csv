name,figure,value
bipred_search,bench_lane_cycles_per_candidate,16.58
bipred_search,bench_turn_cycles,12
bipred_search,cell_area_um2,12108.7
bipred_search,core_area_um2,33343.6
bipred_search,die_area_um2,34957
bipred_search,excepted_endpoints,132
bipred_search,exceptions,11
bipred_search,hold_slack_ns,0.009375
bipred_search,max_delays_ns,10.943
bipred_search,period_ns,0.943
bipred_search,power_mw,112.84
bipred_search,setup_slack_ns,0.067845
bipred_search,synth_cells,85800
bipred_search,timed_endpoints,43462
bipred_search,wire_length_um,560694
