set check_name SLVT
source [file join [file dirname [info script]] read_layout.tcl]

set limit_pct 28.0

# CELL COUNT BY THRESHOLD
# Standard cells are counted without the physical-only ones (fill, decap
# and taps), which carry no logic. The macros are counted apart.
foreach group {logic physical} {
    foreach threshold {SLVT LVT RVT} {
        set count($group,$threshold) 0
    }
}
set macros 0
set unknown {}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[string match BLOCK* $type] || [string match PAD* $type]} {
        incr macros
        continue
    }
    if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
        set group physical
    } else {
        set group logic
    }
    switch -regexp -- [$master getName] {
        {_ASAP7_75t_SL$} { incr count($group,SLVT) }
        {_ASAP7_75t_L$} { incr count($group,LVT) }
        {_ASAP7_75t_R$} { incr count($group,RVT) }
        default { lappend unknown [$master getName] }
    }
}

if {[llength $unknown] > 0} {
    puts "FAIL [llength $unknown] cells of no known threshold: [lrange [lsort -unique $unknown] 0 9]"
    puts "SLVT FAIL $level: cells of no known threshold"
    exit 1
}

proc share {slvt total} {
    if {$total == 0} { return 0.0 }
    expr {100.0 * $slvt / $total}
}

set logic_total [expr {$count(logic,SLVT) + $count(logic,LVT) + $count(logic,RVT)}]
set physical_total [expr {$count(physical,SLVT) + $count(physical,LVT) + $count(physical,RVT)}]
set all_total [expr {$logic_total + $physical_total}]
set all_slvt [expr {$count(logic,SLVT) + $count(physical,SLVT)}]
set logic_share [share $count(logic,SLVT) $logic_total]

# REPORT
puts [format "%-28s %8s %8s %8s %8s" cells SLVT LVT RVT total]
puts [format "%-28s %8d %8d %8d %8d" "standard, without physical" \
    $count(logic,SLVT) $count(logic,LVT) $count(logic,RVT) $logic_total]
puts [format "%-28s %8d %8d %8d %8d" "fill, decap and taps" \
    $count(physical,SLVT) $count(physical,LVT) $count(physical,RVT) $physical_total]
puts "macros $macros (not counted)"

if {$logic_total == 0} {
    puts "SLVT FAIL $level: no standard cells"
    exit 1
}
set verdict [expr {$logic_share <= $limit_pct ? "PASS" : "FAIL"}]
puts [format "SLVT %s %s: %.2f%% of %d standard cells are SLVT (%d), %.2f%% with fill, decap and taps, limit %.0f%%" \
    $verdict $level $logic_share $logic_total $count(logic,SLVT) [share $all_slvt $all_total] $limit_pct]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
