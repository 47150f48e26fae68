set level $::env(CHECK_LEVEL)
set min_length 20.0
set cap_limit 1.0
set slack_limit 2.0

proc fail {text} {
    puts "EXTRACTION $::level FAIL: $text"
    exit 1
}

proc percentile {sorted fraction} {
    lindex $sorted [expr {int(round($fraction * ([llength $sorted] - 1)))}]
}

# DESIGN
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_db $::env(CHECK_DB)

# NETS OVER THE LENGTH LIMIT
set block [ord::get_db_block]
set per_micron [$block getDbUnitsPerMicron]
set long_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    if {[[$net getWire] getLength] > $min_length * $per_micron} { lappend long_nets [$net getName] }
}
if {![llength $long_nets]} { fail "no routed net over $min_length um" }

# EACH EXTRACTION
# Read as the sign-off reads it: the wires first, then the committed
# constraints behind the tree, so that port budgets count from the clock
# arrivals on the extracted wires.
set scene [lindex [sta::scenes] 0]
set ::clock_tree_built 1
foreach {name spef} [list flow $::env(CHECK_SPEF) sign-off $::env(CHECK_REFERENCE_SPEF)] {
    if {![file exists $spef]} { fail "no extraction at $spef" }
    read_spef $spef
    source $::env(LEVEL_SDC)
    set_propagated_clock [all_clocks]
    with_output_to_variable annotation { report_parasitic_annotation }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} { fail "unparsed annotation report" }
    set values {}
    foreach net_name $long_nets {
        set net [get_nets -quiet $net_name]
        if {$net eq ""} { fail "net $net_name not found in the timing network" }
        dict set values $net_name [$net wire_capacitance $scene max]
    }
    set capacitance($name) $values
    with_output_to_variable text { report_worst_slack -max -digits 3 }
    if {![regexp {worst slack max (-?[0-9.]+)} $text -> slack($name)]} { fail "unparsed slack report: $text" }
    puts [format "%s extraction %s: %d unannotated drivers, worst setup slack %.1f ps" $name $spef $unannotated $slack($name)]
}

# COMPARISON
set total(flow) 0.0
set total(sign-off) 0.0
set ratios {}
foreach net_name $long_nets {
    set flow [dict get $capacitance(flow) $net_name]
    set reference [dict get $capacitance(sign-off) $net_name]
    set total(flow) [expr {$total(flow) + $flow}]
    set total(sign-off) [expr {$total(sign-off) + $reference}]
    if {$reference > 0} { lappend ratios [expr {$flow / $reference}] }
}
if {$total(sign-off) <= 0} { fail "no capacitance in the sign-off's extraction" }
set ratios [lsort -real $ratios]
set cap_error [expr {100.0 * ($total(flow) / $total(sign-off) - 1.0)}]
set slack_error [expr {$slack(flow) - $slack(sign-off)}]
puts [format "wire capacitance on %d nets over %.0f um: flow %.3f pF, sign-off %.3f pF" \
    [llength $long_nets] $min_length [expr {$total(flow) * 1e12}] [expr {$total(sign-off) * 1e12}]]
puts [format "per-net ratio flow/sign-off: 10th percentile %.3f, median %.3f, 90th percentile %.3f" \
    [percentile $ratios 0.1] [percentile $ratios 0.5] [percentile $ratios 0.9]]
set figures [format "capacitance %+.2f%% (limit 1%%), worst setup slack %+.1f ps (limit 2 ps) against the sign-off's extraction" \
    $cap_error $slack_error]
if {abs($cap_error) > $cap_limit || abs($slack_error) > $slack_limit} { fail $figures }
puts "EXTRACTION $level PASS: $figures"
