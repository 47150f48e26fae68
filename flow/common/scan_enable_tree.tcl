# SCAN ENABLE TREE
# The scan enable reaches every scan flop and clock gate. Left to repair, it
# became a few long nets of 30 to 65 loads each, and sign-off's extraction
# read 0.331 ns at the clock gates' SE pins against their 0.32 ns limit,
# where the router's own read 0.07 ns. The loads are now split by location
# into compact groups, each behind a buffer of its own, and the buffers are
# grouped again the same way until few enough are left for one root buffer.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set leaf_loads 20
set branch_loads 8
set leaf_master [$db findMaster BUFx4_ASAP7_75t_L]
set branch_master [$db findMaster BUFx8_ASAP7_75t_L]
set root_master [$db findMaster BUFx12f_ASAP7_75t_L]

# Halves a list of {pin x y} across its longer side until no part is larger
# than the limit
proc split_loads {loads limit} {
    if {[llength $loads] <= $limit} { return [list $loads] }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_loads [lrange $sorted $half end] $limit]
}

proc pin_location {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Placement has already buffered the net with pairs of inverters. Their
# loads are collected and the old cells removed; a load behind an odd
# number of inverters would need the inverted enable and stops the step.
set enable_net [[$block findBTerm scan_en] getNet]
set loads {}
set old_cells {}
set pending [list [list $enable_net 0]]
while {[llength $pending]} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master_name]} {
            lappend old_cells $inst
            lappend pending [list [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match INV* $master_name]}]]
        } elseif {$inverted} {
            error "scan enable: [$inst getName] takes the inverted enable"
        } else {
            lappend loads [list $iterm {*}[pin_location $iterm]]
        }
    }
}
foreach inst $old_cells {
    set net [[$inst findITerm Y] getNet]
    foreach load $loads {
        set iterm [lindex $load 0]
        if {[$iterm getNet] eq $net} { $iterm disconnect }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

set level 0
set buffers 0
set limit $leaf_loads
set master $leaf_master
while {[llength $loads] > $branch_loads} {
    set next {}
    set index 0
    foreach group [split_loads $loads $limit] {
        set x [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / double([llength $group]))}]
        set name scan_enable_${level}_$index
        set buffer [odb::dbInst_create $block $master ${name}_buffer]
        set net [odb::dbNet_create $block $name]
        foreach load $group {
            set iterm [lindex $load 0]
            if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
            $iterm connect $net
        }
        [$buffer findITerm Y] connect $net
        $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
        $buffer setPlacementStatus PLACED
        lappend next [list [$buffer findITerm A] $x $y]
        incr index
    }
    incr buffers $index
    set loads $next
    set limit $branch_loads
    set master $branch_master
    incr level
}

# One root buffer at the middle of the branches takes the port
set x [expr {round([tcl::mathop::+ {*}[lmap load $loads { lindex $load 1 }]] / double([llength $loads]))}]
set y [expr {round([tcl::mathop::+ {*}[lmap load $loads { lindex $load 2 }]] / double([llength $loads]))}]
set root [odb::dbInst_create $block $root_master scan_enable_root_buffer]
set root_net [odb::dbNet_create $block scan_enable_root]
foreach load $loads {
    set iterm [lindex $load 0]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $root_net
}
[$root findITerm Y] connect $root_net
[$root findITerm A] connect $enable_net
$root setLocation [expr {$x - [$root_master getWidth] / 2}] $y
$root setPlacementStatus PLACED
puts "scan enable: [llength $old_cells] old cells removed, [expr {$buffers + 1}] buffers on [expr {$level + 1}] levels"
