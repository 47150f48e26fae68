name,figure,value
scu,bench_cycles_per_warp,2
scu,bench_measure_end_ns,8165
scu,bench_measure_start_ns,670
scu,cell_area_um2,6713.96
scu,core_area_um2,87872.7
scu,die_area_um2,89158.2
scu,excepted_endpoints,340
scu,exceptions,16
scu,hold_slack_ns,0.003004
scu,max_delays_ns,0.937
scu,period_ns,0.937
scu,power_mw,349.362
scu,setup_slack_ns,0.048048
scu,synth_cells,33370
scu,timed_endpoints,41162
scu,wire_length_um,1.08353e+06
scu_bank,bench_cycles_per_warp,2
scu_bank,bench_measure_end_ns,8165
scu_bank,bench_measure_start_ns,670
scu_bank,cell_area_um2,4795.35
scu_bank,core_area_um2,13344.2
scu_bank,die_area_um2,13858.6
scu_bank,excepted_endpoints,0
scu_bank,exceptions,4
scu_bank,hold_slack_ns,0.006045
scu_bank,period_ns,0.937
scu_bank,power_mw,62.5225
scu_bank,setup_slack_ns,0.048836
scu_bank,synth_cells,20155
scu_bank,timed_endpoints,42726
scu_bank,wire_length_um,304087
scu_eco,bench_cycles_per_warp,2
scu_eco,bench_measure_end_ns,8165
scu_eco,bench_measure_start_ns,670
scu_eco,cell_area_um2,6718.71
scu_eco,core_area_um2,87872.7
scu_eco,die_area_um2,89158.2
scu_eco,excepted_endpoints,344
scu_eco,exceptions,16
scu_eco,hold_slack_ns,0.003027
scu_eco,max_delays_ns,0.937
scu_eco,period_ns,0.937
scu_eco,power_mw,349.372
scu_eco,setup_slack_ns,0.03363
scu_eco,synth_cells,33330
scu_eco,timed_endpoints,41166
scu_eco,wire_length_um,1.08448e+06
