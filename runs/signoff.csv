name,figure,value
scu_bank,bench_cycles_per_warp,2
scu_bank,bench_measure_end_ns,8165
scu_bank,bench_measure_start_ns,670
scu_bank,cell_area_um2,4852.65
scu_bank,core_area_um2,12740
scu_bank,die_area_um2,13242.7
scu_bank,excepted_endpoints,0
scu_bank,exceptions,4
scu_bank,hold_slack_ns,0.009106
scu_bank,period_ns,0.937
scu_bank,power_mw,62.5674
scu_bank,setup_slack_ns,0.069481
scu_bank,synth_cells,20134
scu_bank,timed_endpoints,42722
scu_bank,wire_length_um,306360
