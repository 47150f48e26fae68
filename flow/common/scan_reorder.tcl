# SCAN REORDER BY CLOCK LEAF
# The chains were stitched by location before the tree existed, so most
# neighbours in a chain sit on different leaves of the tree and a hold check
# across the skew of the whole tree falls on nearly every scan input. Each
# chain keeps its flops and its ends, but its flops are regrouped by the leaf
# net that clocks them, and the groups follow one another in their old order.
# Only the steps between groups then need hold cells.
set block [ord::get_db_block]

# Flop or port behind a net, through buffers and inverter pairs
proc scan_source {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} { return [$inst getName] }
        if {![regexp {^(BUF|INV|HB)} $master]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# The pin nearest the chain's last flop on the way to an output port. The
# walk stops at a buffer that also drives other loads, because repair can
# share one buffer between the scan output and the flop's functional loads,
# and rewiring its input would hand those loads to another flop.
proc port_sink {bterm} {
    set sink $bterm
    set net [$bterm getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return $sink }
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads > 1} { return $sink }
        set sink [$inst findITerm A]
        set net [$sink getNet]
    }
}

# A scan input port whose net reaches a block's pin. Every branch is
# followed, because repair can split the port's net between buffers.
proc port_reaches_block {bterm} {
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock]} { return 1 }
                if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { lappend next [[$inst findITerm Y] getNet] }
            }
        }
        set nets $next
    }
    return 0
}

# Location of the pin or port that takes a chain's output
proc output_location {sink} {
    if {[string match *dbBTerm* $sink]} {
        set box [$sink getBBox]
    } else {
        set box [[$sink getInst] getBBox]
    }
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc nearest_flop {flops location} {
    lassign $location x y
    set best ""
    foreach flop $flops {
        set box [$flop getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $flop
            set best_distance $distance
        }
    }
    return $best
}

set successor [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict set successor [scan_source [[$inst findITerm SI] getNet]] $inst
}

set reordered 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue

    # Walk the chain from its input port
    set flops {}
    set source [$bterm getName]
    while {[dict exists $successor $source]} {
        set flop [dict get $successor $source]
        lappend flops $flop
        set source [$flop getName]
    }
    # The chains of a hardened block pass through it whole
    if {[llength $flops] == 0 && [port_reaches_block $bterm]} continue
    set out_sink [port_sink [$block findBTerm "scan_out\[$chain\]"]]
    if {[llength $flops] < 2 || $out_sink eq ""} {
        error "scan reorder: chain $chain not found"
    }

    # Group by leaf net in the order of first appearance
    set groups [dict create]
    foreach flop $flops {
        dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
    }

    # The chain ends on the flop nearest its output, so that the functional
    # path from that flop to the scan_out pin stays short. Its group goes
    # last, with that flop at the end.
    set last [nearest_flop $flops [output_location $out_sink]]
    set last_group [[[$last findITerm CLK] getNet] getName]
    set tail [dict get $groups $last_group]
    set tail [concat [lsearch -all -inline -not -exact $tail $last] [list $last]]
    dict unset groups $last_group
    set ordered [concat {*}[dict values $groups] $tail]

    # A chain never ends on the first stage of a synchronizer
    if {[string match *stage1_q* [[lindex $ordered end] getName]]} {
        set ordered [linsert [lrange $ordered 0 end-1] 0 [lindex $ordered end]]
    }

    # Rewire the scan inputs and the end of the chain
    set previous [[[lindex $flops 0] findITerm SI] getNet]
    foreach flop $ordered {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    $out_sink disconnect
    $out_sink connect $previous
    puts "scan reorder: chain $chain, [llength $ordered] flops on [dict size $groups] leaf nets"
    incr reordered
}
if {$reordered == 0} {
    error "scan reorder: no chain found"
}

# Buffers and inverters that drove scan inputs alone are now left without
# loads. Spare cells, which are don't-touch, stay.
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr removed
    }
}
