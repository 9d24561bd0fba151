name,figure,value
mobara_chip,bench_cycles_per_hit,5
mobara_chip,cell_area_um2,657499
mobara_chip,core_area_um2,4.06172e+06
mobara_chip,die_area_um2,7.38209e+06
mobara_chip,die_aspect,1
mobara_chip,excepted_endpoints,2091
mobara_chip,exceptions,27
mobara_chip,hold_slack_ns,0.094234
mobara_chip,max_delays_ns,7.5
mobara_chip,multicycles,2
mobara_chip,period_ns,7.5
mobara_chip,power_mw,73.213
mobara_chip,setup_slack_ns,0.477971
mobara_chip,synth_cells,25694
mobara_chip,timed_endpoints,60177
mobara_chip,wire_length_um,2.22947e+06
mobara_chip_eco,bench_cycles_per_hit,5
mobara_chip_eco,cell_area_um2,634690
mobara_chip_eco,core_area_um2,4.06172e+06
mobara_chip_eco,die_area_um2,7.38209e+06
mobara_chip_eco,die_aspect,1
mobara_chip_eco,excepted_endpoints,2091
mobara_chip_eco,exceptions,27
mobara_chip_eco,hold_slack_ns,0.098681
mobara_chip_eco,max_delays_ns,7.5
mobara_chip_eco,multicycles,2
mobara_chip_eco,period_ns,7.5
mobara_chip_eco,power_mw,85.6833
mobara_chip_eco,setup_slack_ns,0.235805
mobara_chip_eco,synth_cells,31442
mobara_chip_eco,timed_endpoints,55196
mobara_chip_eco,wire_length_um,2.21866e+06
mobara_slice,bench_cycles_per_hit,5
mobara_slice,cell_area_um2,73211
mobara_slice,core_area_um2,204686
mobara_slice,die_area_um2,311534
mobara_slice,excepted_endpoints,0
mobara_slice,exceptions,7
mobara_slice,hold_slack_ns,0.075406
mobara_slice,period_ns,7.5
mobara_slice,power_mw,6.67229
mobara_slice,setup_slack_ns,0.254032
mobara_slice,synth_cells,2512
mobara_slice,timed_endpoints,7413
mobara_slice,wire_length_um,256747
mobara_slice_eco,bench_cycles_per_hit,5
mobara_slice_eco,cell_area_um2,71387.6
mobara_slice_eco,core_area_um2,204686
mobara_slice_eco,die_area_um2,311534
mobara_slice_eco,excepted_endpoints,48
mobara_slice_eco,exceptions,8
mobara_slice_eco,hold_slack_ns,0.08352
mobara_slice_eco,max_delays_ns,7.5
mobara_slice_eco,period_ns,7.5
mobara_slice_eco,power_mw,5.89648
mobara_slice_eco,setup_slack_ns,0.171804
mobara_slice_eco,synth_cells,2751
mobara_slice_eco,timed_endpoints,7373
mobara_slice_eco,wire_length_um,259836
