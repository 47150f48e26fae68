# TIMING ON EXTRACTED WIRES
# Run from the level's build folder on the exported database and its
# extraction. The extraction is read into each corner on its own, because a
# single read left the fast corner's hold a few ps off.
set output $::env(FINAL_OUTPUT)
set design $::env(DESIGN_NAME)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $output/$design.odb
read_sdc $::env(PROJECT_ROOT)/flow/common/tree_constraints.tcl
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
