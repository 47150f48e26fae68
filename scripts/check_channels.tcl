set check_name CHANNELS
source [file join [file dirname [info script]] read_layout.tcl]

set limit_um 12.0
set banks {u_bank0 u_bank1 u_bank2 u_bank3}
set failures 0

# BANK OUTLINES
foreach name $banks {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "CHANNELS FAIL $level: no instance $name"
        exit 1
    }
    if {[[$inst getMaster] getName] ne "scu_bank"} {
        puts "CHANNELS FAIL $level: $name is a [[$inst getMaster] getName], not a scu_bank"
        exit 1
    }
    if {![$inst isPlaced]} {
        puts "CHANNELS FAIL $level: $name is not placed"
        exit 1
    }
    set box [$inst getBBox]
    set outline($name) [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    puts [format "%-8s %8.3f %8.3f %8.3f %8.3f um" $name {*}$outline($name)]
}

# GAPS BETWEEN NEIGHBOURS
# Banks side by side in x face each other across the spine, which carries
# top logic. The channels are the gaps between a north bank and the south
# bank below it, and only they are held to the limit.
proc overlap {low1 high1 low2 high2} {
    expr {min($high1, $high2) - max($low1, $low2)}
}
set channels {}
foreach {north south} {u_bank0 u_bank2 u_bank1 u_bank3} {
    lassign $outline($north) north_x0 north_y0 north_x1 north_y1
    lassign $outline($south) south_x0 south_y0 south_x1 south_y1
    if {[overlap $north_x0 $north_x1 $south_x0 $south_x1] <= 0 || $south_y0 >= $north_y0} {
        puts "FAIL $south is not below $north"
        incr failures
        continue
    }
    set gap [expr {$north_y0 - $south_y1}]
    lappend channels $gap
    if {$gap <= 0} {
        puts [format "FAIL channel %s to %s: the banks overlap by %.3f um" $north $south [expr {-$gap}]]
        incr failures
    } elseif {$gap > $limit_um} {
        puts [format "FAIL channel %s to %s: %.3f um" $north $south $gap]
        incr failures
    } else {
        puts [format "pass channel %s to %s: %.3f um" $north $south $gap]
    }
}
foreach {west east} {u_bank0 u_bank1 u_bank2 u_bank3} {
    set spine [expr {[lindex $outline($east) 0] - [lindex $outline($west) 2]}]
    if {$spine <= 0} {
        puts "FAIL $east is not east of $west"
        incr failures
    } else {
        puts [format "spine %s to %s: %.3f um" $west $east $spine]
    }
}

if {$failures > 0 || [llength $channels] != 2} {
    puts "CHANNELS FAIL $level: channels [join [lmap gap $channels {format %.3f $gap}] {, }] um, limit $limit_um um"
    exit 1
}
puts [format "CHANNELS PASS %s: channels %.3f and %.3f um, limit %.1f um" $level {*}$channels $limit_um]
