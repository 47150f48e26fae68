# PIN TRACK PROCEDURES

# Track positions of a layer between two coordinates across its direction,
# in microns, leaving out those within reach of a supply shape on that layer
proc free_tracks {layer_name low high} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set clearance [expr {[$layer getSpacing] + [$layer getWidth]}]
    set blocked {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne $layer} continue
                if {$horizontal} {
                    lappend blocked [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
                } else {
                    lappend blocked [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
                }
            }
        }
    }
    set tracks {}
    foreach position [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}] {
        if {$position < $low * $dbu || $position > $high * $dbu} continue
        set free 1
        foreach span $blocked {
            if {$position >= [lindex $span 0] && $position <= [lindex $span 1]} { set free 0; break }
        }
        if {$free} { lappend tracks [expr {$position / double($dbu)}] }
    }
    return $tracks
}

# Spreads the ports evenly over the tracks, at most one on every second
# track. Horizontal layers place at x = edge and run down from the highest
# track; vertical layers place at y = edge and run from the lowest.
proc spread_pins {ports tracks layer_name edge} {
    set count [llength $ports]
    set available [llength $tracks]
    if {$count == 0} return
    if {$count > $available / 2} {
        error "pins: $count ports on $layer_name need [expr {2 * $count}] free tracks, $available found"
    }
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set tracks [lsort -real [expr {$horizontal ? "-decreasing" : "-increasing"}] $tracks]
    for {set index 0} {$index < $count} {incr index} {
        set position [lindex $tracks [expr {int(($index + 0.5) * $available / $count)}]]
        set location [expr {$horizontal ? [list $edge $position] : [list $position $edge]}]
        place_pin -pin_name [lindex $ports $index] -layer $layer_name -location $location -force_to_die_boundary
    }
}

# Bit names of a bus, highest first
proc bus {name low high} {
    set bits {}
    for {set bit $high} {$bit >= $low} {incr bit -1} { lappend bits "$name\[$bit\]" }
    return $bits
}
