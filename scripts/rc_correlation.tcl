set level $::env(CHECK_LEVEL)
set spef $::env(CHECK_SPEF)
set min_length 20.0
set cap_limit 8.0
set slack_limit 15.0

proc fail {text} {
    puts "RC CORRELATION $::level FAIL: $text"
    exit 1
}

proc worst_setup {} {
    with_output_to_variable text { report_worst_slack -max -digits 3 }
    if {![regexp {worst slack max (-?[0-9.]+)} $text -> slack]} { fail "unparsed slack report: $text" }
    return $slack
}

proc wire_capacitances {names} {
    set scene [lindex [sta::scenes] 0]
    set found {}
    foreach name $names {
        set net [get_nets -quiet $name]
        if {$net eq ""} { fail "net $name not found in the timing network" }
        dict set found $name [$net wire_capacitance $scene max]
    }
    return $found
}

proc percentile {sorted fraction} {
    lindex $sorted [expr {int(round($fraction * ([llength $sorted] - 1)))}]
}

# DESIGN
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_db $::env(CHECK_DB)
source flow/common/tree_constraints.tcl
if {[info exists ::env(CHECK_LAYER_RC)] && $::env(CHECK_LAYER_RC) ne ""} {
    source $::env(CHECK_LAYER_RC)
    puts "estimates with $::env(CHECK_LAYER_RC)"
}
set_propagated_clock [all_clocks]

# NETS OVER THE LENGTH LIMIT
# Lengths are those of the routed wires on the final database.
set block [ord::get_db_block]
set per_micron [$block getDbUnitsPerMicron]
set long_nets {}
set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set length [expr {double([$wire getLength]) / $per_micron}]
    if {$length <= $min_length} continue
    lappend long_nets [$net getName]
    if {[$net getSigType] eq "CLOCK"} { lappend clock_nets [$net getName] }
}
if {![llength $long_nets]} { fail "no routed net over $min_length um" }

# ESTIMATES
# The single values on placement, as the stages before global routing use
# them, and the layer table on a global route of the final netlist, as
# repair on global routes uses it. The target is judged on the second.
estimate_parasitics -placement
set estimated(placement) [wire_capacitances $long_nets]
set estimated_slack(placement) [worst_setup]

source flow/common/global_route_layers.tcl
global_route
estimate_parasitics -global_routing
set estimated(global_route) [wire_capacitances $long_nets]
set estimated_slack(global_route) [worst_setup]

# EXTRACTED WIRES
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
if {$divider ne "/"} { fail "$spef has divider $divider, the netlist uses /" }
read_spef $spef
# A driver without extracted wires counts only where its net is routed.
# Unused block outputs and tie cells next to their loads have no wires.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "unparsed annotation report: [lindex [split $annotation \n] 0]"
}
set missing {}
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> pin_name]} continue
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || [set net [$pin net]] eq "NULL"} continue
    set db_net [$block findNet [get_full_name $net]]
    if {$db_net ne "NULL" && [$db_net getWire] ne "NULL"} { lappend missing $pin_name }
}
puts "unannotated drivers: $unannotated, on routed nets: [llength $missing]"
if {[llength $missing]} { fail "[llength $missing] routed nets without extracted parasitics ([lrange $missing 0 4])" }

set extracted [wire_capacitances $long_nets]
set extracted_slack [worst_setup]

# COMPARISON
puts [format "nets over %.0f um: %d (%d clock)" $min_length [llength $long_nets] [llength $clock_nets]]
set clock_set [dict create]
foreach name $clock_nets { dict set clock_set $name 1 }
foreach estimate {placement global_route} {
    set total_estimated 0.0
    set total_extracted 0.0
    set clock_estimated 0.0
    set clock_extracted 0.0
    set ratios {}
    foreach name $long_nets {
        set value [dict get $estimated($estimate) $name]
        set extract [dict get $extracted $name]
        set total_estimated [expr {$total_estimated + $value}]
        set total_extracted [expr {$total_extracted + $extract}]
        if {$extract > 0} { lappend ratios [expr {$value / $extract}] }
        if {[dict exists $clock_set $name]} {
            set clock_estimated [expr {$clock_estimated + $value}]
            set clock_extracted [expr {$clock_extracted + $extract}]
        }
    }
    if {$total_extracted <= 0} { fail "no extracted capacitance on the long nets" }
    set ratios [lsort -real $ratios]
    set cap_error($estimate) [expr {100.0 * ($total_estimated / $total_extracted - 1.0)}]
    set slack_error($estimate) [expr {$estimated_slack($estimate) - $extracted_slack}]
    set name [string map {_ " "} $estimate]
    puts [format "wire capacitance, %s: estimated %.3f pF, extracted %.3f pF, %+.2f%%" \
        $name [expr {$total_estimated * 1e12}] [expr {$total_extracted * 1e12}] $cap_error($estimate)]
    if {$clock_extracted > 0} {
        puts [format "clock nets, %s: estimated %.3f pF, extracted %.3f pF, %+.2f%%" $name \
            [expr {$clock_estimated * 1e12}] [expr {$clock_extracted * 1e12}] [expr {100.0 * ($clock_estimated / $clock_extracted - 1.0)}]]
    }
    puts [format "per-net ratio estimated/extracted, %s: median %.3f, 10th percentile %.3f, 90th percentile %.3f" \
        $name [percentile $ratios 0.5] [percentile $ratios 0.1] [percentile $ratios 0.9]]
    puts [format "worst setup slack, %s: estimated %.1f ps, extracted %.1f ps, difference %+.1f ps" \
        $name $estimated_slack($estimate) $extracted_slack $slack_error($estimate)]
}

puts [format "estimates on placement (single values, not judged): capacitance %+.2f%%, setup slack %+.1f ps" \
    $cap_error(placement) $slack_error(placement)]
set figures [format "global routes with the layer table: capacitance %+.2f%% (limit 8%%), setup slack %+.1f ps (limit 15 ps) on %d nets" \
    $cap_error(global_route) $slack_error(global_route) [llength $long_nets]]
if {abs($cap_error(global_route)) > $cap_limit || abs($slack_error(global_route)) > $slack_limit} {
    fail $figures
}
puts "RC CORRELATION $level PASS: $figures"
