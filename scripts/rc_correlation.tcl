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

# DESIGN AND ESTIMATED WIRES
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_db $::env(CHECK_DB)
source flow/common/tree_constraints.tcl
if {[info exists ::env(CHECK_LAYER_RC)] && $::env(CHECK_LAYER_RC) ne ""} {
    source $::env(CHECK_LAYER_RC)
    estimate_parasitics -placement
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

set estimated [wire_capacitances $long_nets]
set estimated_slack [worst_setup]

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
set total_estimated 0.0
set total_extracted 0.0
set ratios {}
foreach name $long_nets {
    set estimate [dict get $estimated $name]
    set extract [dict get $extracted $name]
    set total_estimated [expr {$total_estimated + $estimate}]
    set total_extracted [expr {$total_extracted + $extract}]
    if {$extract > 0} { lappend ratios [expr {$estimate / $extract}] }
}
if {$total_extracted <= 0} { fail "no extracted capacitance on the long nets" }
set ratios [lsort -real $ratios]

set clock_estimated 0.0
set clock_extracted 0.0
foreach name $clock_nets {
    set clock_estimated [expr {$clock_estimated + [dict get $estimated $name]}]
    set clock_extracted [expr {$clock_extracted + [dict get $extracted $name]}]
}

set cap_error [expr {100.0 * ($total_estimated / $total_extracted - 1.0)}]
set slack_error [expr {$estimated_slack - $extracted_slack}]
puts [format "nets over %.0f um: %d (%d clock)" $min_length [llength $long_nets] [llength $clock_nets]]
puts [format "wire capacitance: estimated %.3f pF, extracted %.3f pF, %+.2f%%" \
    [expr {$total_estimated * 1e12}] [expr {$total_extracted * 1e12}] $cap_error]
if {$clock_extracted > 0} {
    puts [format "clock nets: estimated %.3f pF, extracted %.3f pF, %+.2f%%" \
        [expr {$clock_estimated * 1e12}] [expr {$clock_extracted * 1e12}] [expr {100.0 * ($clock_estimated / $clock_extracted - 1.0)}]]
}
puts [format "per-net ratio estimated/extracted: median %.3f, 10th percentile %.3f, 90th percentile %.3f" \
    [percentile $ratios 0.5] [percentile $ratios 0.1] [percentile $ratios 0.9]]
puts [format "worst setup slack: estimated %.1f ps, extracted %.1f ps, difference %+.1f ps" \
    $estimated_slack $extracted_slack $slack_error]

set figures [format "capacitance %+.2f%% (limit 8%%), setup slack %+.1f ps (limit 15 ps) on %d nets" \
    $cap_error $slack_error [llength $long_nets]]
if {abs($cap_error) > $cap_limit || abs($slack_error) > $slack_limit} {
    fail $figures
}
puts "RC CORRELATION $level PASS: $figures"
