# AFTER GLOBAL ROUTING
set output $::env(ROUTE_OUTPUT)
file mkdir $output
source $::env(PROJECT_ROOT)/flow/common/hold_repair.tcl

# REPAIR ON GLOBAL ROUTES
# The flow's own repair at this stage is turned off (SKIP_INCREMENTAL_REPAIR)
# and done here, so that hold is repaired as after the tree: setup first,
# then hold alone with the delay cells, on the ends that miss. The flow's
# repair did both in one call with only buffers, and put 3,429 of them on
# the top for 237 ends. Antennas are repaired again on the changed nets.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $output/before_repair.rpt
report_worst_slack -min -digits 1 >> $output/before_repair.rpt
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
set delay_cells_before [count_delay_cells]
repair_timing_helper -setup {*}$::hold_repair_options
repair_hold
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_placement -verbose

# REPORTS
# The estimate that the repairs above acted on is kept, with each net's pin
# count, so that the RC check can judge it against the extraction and leave
# out the nets that later stages change.
estimate_parasitics -global_routing -spef_file $output/global_route.spef
set handle [open $output/global_route_nets.tsv w]
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    puts $handle "[$net getName]\t[expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]"
}
close $handle
report_worst_slack -max -digits 1 > $output/global_route.rpt
report_worst_slack -min -digits 1 >> $output/global_route.rpt
report_tns -digits 1 >> $output/global_route.rpt
report_design_area >> $output/global_route.rpt
set handle [open $output/global_route.rpt a]
puts $handle "delay cells [count_delay_cells], [expr {[count_delay_cells] - $delay_cells_before}] added on global routes"
close $handle
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 > $output/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $output/hold_paths.rpt
# The router writes no congestion report when nothing overflows
if {[file exists $::global_route_congestion_report]} {
    file copy -force $::global_route_congestion_report $output/congestion.rpt
} else {
    close [open $output/congestion.rpt w]
}
