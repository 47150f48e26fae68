name,figure,value
scu,bench_cycles_per_warp,2
scu,bench_measure_end_ns,8165
scu,bench_measure_start_ns,670
scu,cell_area_um2,6757.39
scu,core_area_um2,87872.7
scu,die_area_um2,89158.2
scu,excepted_endpoints,340
scu,exceptions,16
scu,hold_slack_ns,0.004132
scu,max_delays_ns,0.937
scu,period_ns,0.937
scu,power_mw,349.09
scu,setup_slack_ns,0.060136
scu,synth_cells,34566
scu,timed_endpoints,41300
scu,wire_length_um,1.09097e+06
scu_bank,bench_cycles_per_warp,2
scu_bank,bench_measure_end_ns,8165
scu_bank,bench_measure_start_ns,670
scu_bank,cell_area_um2,4833.91
scu_bank,core_area_um2,13344.2
scu_bank,die_area_um2,13858.6
scu_bank,excepted_endpoints,0
scu_bank,exceptions,4
scu_bank,hold_slack_ns,0.004133
scu_bank,period_ns,0.937
scu_bank,power_mw,62.4413
scu_bank,setup_slack_ns,0.053372
scu_bank,synth_cells,20155
scu_bank,timed_endpoints,42816
scu_bank,wire_length_um,306217
scu_eco,bench_cycles_per_warp,2
scu_eco,bench_measure_end_ns,8165
scu_eco,bench_measure_start_ns,670
scu_eco,cell_area_um2,6766.13
scu_eco,core_area_um2,87872.7
scu_eco,die_area_um2,89158.2
scu_eco,excepted_endpoints,344
scu_eco,exceptions,16
scu_eco,hold_slack_ns,0.00233
scu_eco,max_delays_ns,0.937
scu_eco,period_ns,0.937
scu_eco,power_mw,349.102
scu_eco,setup_slack_ns,0.040485
scu_eco,synth_cells,33354
scu_eco,timed_endpoints,41304
scu_eco,wire_length_um,1.09211e+06
scu_meco,bench_cycles_per_warp,2
scu_meco,bench_measure_end_ns,8165
scu_meco,bench_measure_start_ns,670
scu_meco,cell_area_um2,6757.39
scu_meco,core_area_um2,87872.7
scu_meco,die_area_um2,89158.2
scu_meco,excepted_endpoints,344
scu_meco,exceptions,16
scu_meco,hold_slack_ns,0.004083
scu_meco,max_delays_ns,0.937
scu_meco,period_ns,0.937
scu_meco,power_mw,349.103
scu_meco,setup_slack_ns,0.002618
scu_meco,synth_cells,33645
scu_meco,timed_endpoints,41302
scu_meco,wire_length_um,1.09204e+06
