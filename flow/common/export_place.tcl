# PLACEMENT OUTPUTS
# Run from the level's build folder with the flow's results in RESULTS_DIR.
set results $::env(RESULTS_DIR)
set output $::env(PLACE_OUTPUT)
file mkdir $output

read_db $results/3_place.odb
write_def $output/placed.def
write_verilog $output/placed.v
write_db $output/placed.odb

# TIMING AT THE SLOW CORNER
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_sdc $results/3_place.sdc
source $::env(SET_RC_TCL)
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 > $output/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $output/hold_paths.rpt
report_tns -digits 1 > $output/summary.rpt
report_wns -digits 1 >> $output/summary.rpt
report_worst_slack -max -digits 1 >> $output/summary.rpt
report_worst_slack -min -digits 1 >> $output/summary.rpt
report_design_area >> $output/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $output/electrical.rpt
