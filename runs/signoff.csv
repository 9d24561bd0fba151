name,figure,value
mobara_slice,bench_cycles_per_hit,5
mobara_slice,cell_area_um2,69219.4
mobara_slice,core_area_um2,204686
mobara_slice,die_area_um2,311534
mobara_slice,excepted_endpoints,36
mobara_slice,exceptions,7
mobara_slice,hold_slack_ns,0.071859
mobara_slice,max_delays_ns,7.5
mobara_slice,period_ns,7.5
mobara_slice,power_mw,5.89224
mobara_slice,setup_slack_ns,0.217852
mobara_slice,synth_cells,2743
mobara_slice,timed_endpoints,5067
mobara_slice,wire_length_um,265472
