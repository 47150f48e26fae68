set check_name UTILIZATION
source [file join [file dirname [info script]] read_layout.tcl]

set limit_pct 52.0

# AREA BY KIND
# Standard cells, taps and macros over the core, as the sign-off's
# utilisation figure counts them. Fill and decap cells are left out.
set area(cells) 0.0
set area(taps) 0.0
set area(macros) 0.0
set area(fill) 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[string match BLOCK* $type]} {
        set kind macros
    } elseif {$type eq "CORE_SPACER"} {
        set kind fill
    } elseif {$type eq "CORE_WELLTAP"} {
        set kind taps
    } else {
        set kind cells
    }
    set area($kind) [expr {$area($kind) + [um [$master getWidth]] * [um [$master getHeight]]}]
}

set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$core_area <= 0} {
    puts "UTILIZATION FAIL $level: the layout has no core area"
    exit 1
}
set used [expr {$area(cells) + $area(taps) + $area(macros)}]
set utilization [expr {100.0 * $used / $core_area}]

# REPORT
puts [format "core     %10.2f um2 (%.2f x %.2f um)" $core_area [um [$core dx]] [um [$core dy]]]
foreach kind {cells taps macros fill} {
    puts [format "%-8s %10.2f um2" $kind $area($kind)]
}
set verdict [expr {$utilization <= $limit_pct ? "PASS" : "FAIL"}]
puts [format "UTILIZATION %s %s: %.2f%% (%.2f of %.2f um2), limit %.1f%%" \
    $verdict $level $utilization $used $core_area $limit_pct]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
