set level $::env(CHECK_LEVEL)
set spef $::env(CHECK_SPEF)
set min_length 20.0
set cap_limit 8.0
set slack_limit 15.0

proc fail {text} {
    puts "RC CORRELATION $::level FAIL: $text"
    exit 1
}

proc percentile {sorted fraction} {
    lindex $sorted [expr {int(round($fraction * ([llength $sorted] - 1)))}]
}

# Wires first, then the constraints, as the sign-off reads them, so that the
# port budgets count from the clock arrivals on these wires
proc constrain {} {
    source $::env(LEVEL_SDC)
    set_propagated_clock [all_clocks]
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

# Every routed driver must carry wires from the file, but for tie cells and
# unused block outputs, which have none. A file of some nets only, read over
# an estimate, is held to those nets.
proc read_wires {file {only {}}} {
    if {![file exists $file]} { fail "no parasitics file $file" }
    read_spef $file
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        fail "unparsed annotation report: [lindex [split $annotation \n] 0]"
    }
    set missing {}
    foreach line [split $annotation \n] {
        if {![regexp {^\s+(\S+)$} $line -> pin_name]} continue
        set pin [sta::find_pin $pin_name]
        if {$pin eq "NULL" || [set net [$pin net]] eq "NULL"} continue
        set name [get_full_name $net]
        if {[dict exists $::routed $name] && ($only eq "" || [dict exists $only $name])} { lappend missing $pin_name }
    }
    if {[llength $missing]} { fail "[llength $missing] routed nets without parasitics in $file ([lrange $missing 0 4])" }
}

# DESIGN
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
source $::env(SET_RC_TCL)
if {[info exists ::env(CHECK_LAYER_RC)] && $::env(CHECK_LAYER_RC) ne ""} {
    source $::env(CHECK_LAYER_RC)
    puts "estimates with $::env(CHECK_LAYER_RC)"
}

# NETS OVER THE LENGTH LIMIT
# Lengths are those of the routed wires on the final database. A net whose
# pins changed after the route stage (antenna diodes of detailed routing) is
# left out, since the route stage's estimate did not see it.
set block [ord::get_db_block]
set per_micron [$block getDbUnitsPerMicron]
set route_pins [dict create]
set handle [open $::env(CHECK_ROUTE_NETS)]
while {[gets $handle line] >= 0} {
    lassign [split $line \t] name pins
    dict set route_pins $name $pins
}
close $handle
if {![dict size $route_pins]} { fail "no nets in $::env(CHECK_ROUTE_NETS)" }
set long_nets {}
set clock_nets {}
set changed {}
set routed [dict create]
set routed_clocks [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set name [$net getName]
    dict set routed $name 1
    if {[$net getSigType] eq "CLOCK"} { dict set routed_clocks $name 1 }
    if {[$wire getLength] <= $min_length * $per_micron} continue
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {![dict exists $route_pins $name] || [dict get $route_pins $name] != $pins} {
        lappend changed $name
        continue
    }
    lappend long_nets $name
    if {[$net getSigType] eq "CLOCK"} { lappend clock_nets $name }
}
if {![llength $long_nets]} { fail "no routed net over $min_length um" }
set clock_set [dict create]
foreach name $clock_nets { dict set clock_set $name 1 }

# ESTIMATES
# The route stage's estimate is judged. Beside it, the single values on the
# placement, as the stages before global routing use them, and the layer
# table on a global route that the check makes itself on the final netlist.
estimate_parasitics -placement
constrain
set estimated(placement) [wire_capacitances $long_nets]
set estimated_slack(placement) [worst_setup]
read_wires $::env(CHECK_CLOCK_SPEF) $routed_clocks
constrain
set clock_extracted_slack(placement) [worst_setup]

# The router leaves every net with wires as it is, and the estimate would
# read the route stage's guides that the database keeps, so the wires go
# first.
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
source flow/common/global_route_layers.tcl
global_route
estimate_parasitics -global_routing
constrain
set estimated(own_route) [wire_capacitances $long_nets]
set estimated_slack(own_route) [worst_setup]

read_wires $::env(CHECK_ROUTE_SPEF)
constrain
set estimated(route_stage) [wire_capacitances $long_nets]
set estimated_slack(route_stage) [worst_setup]

# CLOCK NETS
# What the estimate's error on the clock nets costs: each estimate with the
# clock nets' extracted wires in place of their estimate
read_wires $::env(CHECK_CLOCK_SPEF) $routed_clocks
constrain
set clock_extracted_slack(route_stage) [worst_setup]

# EXTRACTED WIRES
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
if {$divider ne "/"} { fail "$spef has divider $divider, the netlist uses /" }
read_wires $spef
constrain
set extracted [wire_capacitances $long_nets]
set extracted_slack [worst_setup]

# COMPARISON
puts [format "nets over %.0f um: %d (%d clock), %d more left out as changed after the route stage" \
    $min_length [llength $long_nets] [llength $clock_nets] [llength $changed]]
foreach estimate {route_stage placement own_route} {
    foreach kind {all signal clock} {
        set sum_estimated($kind) 0.0
        set sum_extracted($kind) 0.0
    }
    set ratios {}
    foreach name $long_nets {
        set value [dict get $estimated($estimate) $name]
        set extract [dict get $extracted $name]
        set kind [expr {[dict exists $clock_set $name] ? "clock" : "signal"}]
        foreach sum [list all $kind] {
            set sum_estimated($sum) [expr {$sum_estimated($sum) + $value}]
            set sum_extracted($sum) [expr {$sum_extracted($sum) + $extract}]
        }
        if {$extract > 0} { lappend ratios [expr {$value / $extract}] }
    }
    if {$sum_extracted(all) <= 0} { fail "no extracted capacitance on the long nets" }
    set ratios [lsort -real $ratios]
    set name [string map {_ " "} $estimate]
    foreach kind {all signal clock} {
        if {$sum_extracted($kind) <= 0} continue
        set error($estimate,$kind) [expr {100.0 * ($sum_estimated($kind) / $sum_extracted($kind) - 1.0)}]
        puts [format "wire capacitance, %s, %s nets: estimated %.3f pF, extracted %.3f pF, %+.2f%%" $name $kind \
            [expr {$sum_estimated($kind) * 1e12}] [expr {$sum_extracted($kind) * 1e12}] $error($estimate,$kind)]
    }
    puts [format "per-net ratio estimated/extracted, %s: median %.3f, 10th percentile %.3f, 90th percentile %.3f" \
        $name [percentile $ratios 0.5] [percentile $ratios 0.1] [percentile $ratios 0.9]]
    set slack_error($estimate) [expr {$estimated_slack($estimate) - $extracted_slack}]
    puts [format "worst setup slack, %s: estimated %.1f ps, extracted %.1f ps, difference %+.1f ps" \
        $name $estimated_slack($estimate) $extracted_slack $slack_error($estimate)]
}
foreach estimate {route_stage placement} {
    puts [format "worst setup slack, %s with the clock nets extracted: %.1f ps, so the clock nets' estimate costs %+.1f ps" \
        [string map {_ " "} $estimate] $clock_extracted_slack($estimate) [expr {$estimated_slack($estimate) - $clock_extracted_slack($estimate)}]]
}
if {[info exists ::env(CHECK_ROUTE_REPORT)] && [file exists $::env(CHECK_ROUTE_REPORT)]} {
    set text [read [set handle [open $::env(CHECK_ROUTE_REPORT)]]]
    close $handle
    if {![regexp {worst slack max (-?[0-9.]+)} $text -> stage_slack]} { fail "unparsed route stage report $::env(CHECK_ROUTE_REPORT)" }
    puts "worst setup slack in the route stage's own session, both corners loaded: $stage_slack ps"
}

puts [format "not judged: single values on the placement %+.2f%%, %+.1f ps; layer table on the check's own global route %+.2f%%, %+.1f ps" \
    $error(placement,all) $slack_error(placement) $error(own_route,all) $slack_error(own_route)]
set figures [format "route stage's estimate: capacitance %+.2f%% (limit 8%%), setup slack %+.1f ps (limit 15 ps) on %d nets" \
    $error(route_stage,all) $slack_error(route_stage) [llength $long_nets]]
if {abs($error(route_stage,all)) > $cap_limit || abs($slack_error(route_stage)) > $slack_limit} {
    fail $figures
}
puts "RC CORRELATION $level PASS: $figures"
