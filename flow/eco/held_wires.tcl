# WIRES IN THE WAY
# Boxes on M1 and M2 that the ECO's pins need, kept in a grid of 5 um, and
# the routed nets whose wires touch one of them. Such wires would shut the
# pins in, so those nets are routed again with the touched ones.
set way_grid [expr {5 * [$block getDbUnitsPerMicron]}]
set way_margin [expr {[$block getDbUnitsPerMicron] / 20}]
set way_boxes [dict create]
set way_shape [odb::dbShape]

proc add_way_box {layer box} {
    lassign $box x_min y_min x_max y_max
    for {set column [expr {$x_min / $::way_grid}]} {$column <= $x_max / $::way_grid} {incr column} {
        for {set row [expr {$y_min / $::way_grid}]} {$row <= $y_max / $::way_grid} {incr row} {
            dict lappend ::way_boxes "$layer $column $row" $box
        }
    }
}

proc grown {box} {
    list [expr {[$box xMin] - $::way_margin}] [expr {[$box yMin] - $::way_margin}] \
        [expr {[$box xMax] + $::way_margin}] [expr {[$box yMax] + $::way_margin}]
}

proc in_the_way {net} {
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $::way_shape]} {
        set shape $::way_shape
        if {[$shape isVia]} {
            set layers [list [[[$shape getTechVia] getBottomLayer] getName] [[[$shape getTechVia] getTopLayer] getName]]
        } else {
            set layers [list [[$shape getTechLayer] getName]]
        }
        set x_min [$shape xMin]
        set y_min [$shape yMin]
        set x_max [$shape xMax]
        set y_max [$shape yMax]
        foreach layer $layers {
            if {$layer ni {M1 M2}} continue
            for {set column [expr {$x_min / $::way_grid}]} {$column <= $x_max / $::way_grid} {incr column} {
                for {set row [expr {$y_min / $::way_grid}]} {$row <= $y_max / $::way_grid} {incr row} {
                    if {![dict exists $::way_boxes "$layer $column $row"]} continue
                    foreach box [dict get $::way_boxes "$layer $column $row"] {
                        lassign $box box_x_min box_y_min box_x_max box_y_max
                        if {$x_max > $box_x_min && $x_min < $box_x_max && $y_max > $box_y_min && $y_min < $box_y_max} { return 1 }
                    }
                }
            }
        }
    }
    return 0
}

# Routed nets outside the touched ones that are in the way
proc nets_in_the_way {touched} {
    set found {}
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} continue
        if {[in_the_way $net]} { lappend found [$net getName] }
    }
    return $found
}

# Wires of the touched nets go, so that incremental global routing routes
# them again; returns how many nets that is
proc clear_wires {touched} {
    set count 0
    foreach name [dict keys $touched] {
        set net [$::block findNet $name]
        if {$net eq "NULL"} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr count
    }
    return $count
}

# HELD WIRES
# The router also reroutes the neighbours of the nets that it routes. Every
# other routed net is therefore made special while the touched nets are
# routed, with its wire's shapes copied as special wiring, which the router
# keeps, and set back afterwards with its own wire unchanged.
proc hold_wires {touched} {
    set held {}
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set swire [odb::dbSWire_create $net ROUTED]
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $::way_shape]} {
            set shape $::way_shape
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                set box [$via getBBox]
                odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        $net setSpecial
        lappend held $net $swire
    }
    return $held
}

# The router's own count also takes the held shapes as special wiring and
# so reads hundreds of thousands of markers there. The layout is checked
# again once the held nets have their own wires back.
proc release_wires {held report} {
    foreach {net swire} $held {
        odb::dbSWire_destroy $swire
        $net clearSpecial
    }
    drt::check_drc -output_file $report
    set file [open $report]
    set markers [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $markers
}

# Nets named by the markers of a check report
proc marker_nets {report} {
    set file [open $report]
    set names [dict create]
    foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} [read $file]] {
        foreach word $sources {
            if {[string match net:* $word]} { dict set names [string range $word 4 end] 1 }
        }
    }
    close $file
    return [dict keys $names]
}
