# FINAL OUTPUTS
# Run from the level's build folder with the flow's results in RESULTS_DIR.
set results $::env(RESULTS_DIR)
set output $::env(FINAL_OUTPUT)
set design $::env(DESIGN_NAME)
file mkdir $output

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $results/6_final.odb
write_def $output/$design.def
write_verilog -remove_cells [find_physical_only_masters] $output/$design.v
write_db $output/$design.odb

# TIMING ON EXTRACTED WIRES
# One extraction, read into each corner on its own, because a single read
# left the fast corner's hold a few ps off.
read_sdc $::env(PROJECT_ROOT)/flow/common/tree_constraints.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $output/$design.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $output/$design.spef
}
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 > $output/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $output/hold_paths.rpt
report_worst_slack -max -digits 1 > $output/summary.rpt
report_worst_slack -min -digits 1 >> $output/summary.rpt
report_tns -digits 1 >> $output/summary.rpt
report_clock_skew -digits 1 >> $output/summary.rpt
report_design_area >> $output/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $output/electrical.rpt
