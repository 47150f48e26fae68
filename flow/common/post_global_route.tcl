# AFTER GLOBAL ROUTING
set output $::env(ROUTE_OUTPUT)
file mkdir $output
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $output/global_route.rpt
report_worst_slack -min -digits 1 >> $output/global_route.rpt
report_tns -digits 1 >> $output/global_route.rpt
report_design_area >> $output/global_route.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 > $output/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $output/hold_paths.rpt
# The router writes no congestion report when nothing overflows
if {[file exists $::global_route_congestion_report]} {
    file copy -force $::global_route_congestion_report $output/congestion.rpt
} else {
    close [open $output/congestion.rpt w]
}
