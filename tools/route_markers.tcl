# ROUTER MARKERS
# The detailed router can give up on a few markers where pins are hemmed in
# by obstructions or supply wires (top-32: 3 on M2 beside one register).
# Where its report names any, the layout tool's own command mends them on
# the routed design.
set report $::env(REPORTS_DIR)/5_route_drc.rpt
set markers 0
if {[file exists $report]} {
    set handle [open $report]
    foreach line [split [read $handle] \n] {
        if {[string match "violation type:*" $line]} { incr markers }
    }
    close $handle
}
if {$markers > 0} {
    set left [finish_route]
    puts "finish route: $markers markers after detailed routing, $left left"
} else {
    puts "finish route: no markers after detailed routing"
}
