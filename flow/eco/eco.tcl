# SINGLE-LANE ECO LAYOUT
# The edited top from the edit stage: its new cells are placed on sites freed
# from fill near the pins that they join, repaired on their own nets, and only
# the touched nets are routed again. Every start cell keeps its place.
set output $::env(ECO_OUTPUT)
file mkdir $output

foreach lib $::env(ECO_LIBS) { read_liberty $lib }
read_db $::env(ECO_DB)
set db [ord::get_db]
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(SET_RC_TCL)
set_dont_use $::env(ECO_DONT_USE)

set touched [dict create]
set file [open $::env(ECO_TOUCHED)]
foreach name [split [string trim [read $file]] \n] { dict set touched $name 1 }
close $file

# START CELLS
set placed [dict create]
set start_places [dict create]
set added {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        dict set placed $inst [$inst getPlacementStatus]
        dict set start_places $inst [concat [$inst getLocation] [$inst getOrient]]
    } else {
        lappend added $inst
    }
}
set start_cells [dict size $placed]

proc instance {name} {
    set found [$::block findInst $name]
    if {$found eq "NULL"} { error "no instance $name in the database" }
    return $found
}

proc lock_start_cells {} {
    dict for {inst status} $::placed { $inst setPlacementStatus LOCKED }
}
proc unlock_start_cells {} {
    dict for {inst status} $::placed {
        if {![catch {$inst getName}]} { $inst setPlacementStatus $status }
    }
}

# Only cells that the stage added, and the nets that they drive or read,
# may change. A start net that a new cell reads may take a buffer, since
# the new load's wire can break the slew limit there (0.36 ns at
# eco_patch_82 on eco-18), but its driver keeps its size.
proc touch_only_added {} {
    set_dont_touch [get_cells *]
    set_dont_touch [get_nets *]
    foreach inst [$::block getInsts] {
        if {[dict exists $::placed $inst]} continue
        unset_dont_touch [get_cells [$inst getName]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$net getSigType] ni {POWER GROUND CLOCK}} {
                unset_dont_touch [get_nets [$net getName]]
            }
        }
    }
}
proc touch_all {} {
    unset_dont_touch [get_cells *]
    unset_dont_touch [get_nets *]
}

# Repair's cells are named eco_* like the patch, so no start name is reused
proc name_repair_cells {} {
    set renamed 0
    foreach inst [$::block getInsts] {
        if {[dict exists $::placed $inst] || [lsearch -exact $::added $inst] >= 0
            || [string match eco_* [$inst getName]]} continue
        $inst rename eco_[$inst getName]
        incr renamed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set ::touched [$net getName] 1 }
        }
    }
    return $renamed
}

proc moved_start_cells {} {
    set moved {}
    dict for {inst place} $::start_places {
        if {[string match FILLER* [$inst getName]]} continue
        if {[concat [$inst getLocation] [$inst getOrient]] ne $place} { lappend moved [$inst getName] }
    }
    puts "ECO START CELLS: [llength $moved] moved [lrange $moved 0 4]"
    return [llength $moved]
}

# PLACES OF THE NEW CELLS
# Each new cell goes to the mean place of the pins that it joins, over a few
# rounds since new cells also feed each other.
set position [dict create]
proc net_centre {net skip} {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $skip} continue
        if {[dict exists $::position $inst]} {
            lassign [dict get $::position $inst] pin_x pin_y
        } elseif {[$inst isPlaced]} {
            lassign [$iterm getAvgXY] found pin_x pin_y
            if {!$found} { lassign [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]] pin_x pin_y }
        } else continue
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
        incr count
    }
    if {!$count} { return {} }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set anchors [dict create]
set file [open $::env(ECO_ANCHORS)]
foreach line [split [string trim [read $file]] \n] {
    dict set anchors [instance [lindex $line 0]] [lrange $line 1 end]
}
close $file

set core [$block getCoreArea]
foreach inst $added {
    dict set position $inst [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $added {
        set x 0.0
        set y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {[dict exists $anchors $inst] && [$net getName] ni [dict get $anchors $inst]} continue
            set found [net_centre $net $inst]
            if {![llength $found]} continue
            set x [expr {$x + [lindex $found 0]}]
            set y [expr {$y + [lindex $found 1]}]
            incr count
        }
        if {$count} { dict set position $inst [list [expr {$x / $count}] [expr {$y / $count}]] }
    }
}

# FILL AROUND THE NEW CELLS
# Fill within a window of each new cell's place is taken out, so that the
# legalizer finds sites there with every start cell locked. The window is
# wide enough for the repair buffers that follow.
set window_x [expr {[$db getDbuPerMicron] * $::env(ECO_FILL_WINDOW)}]
set window_y [expr {$window_x / 2}]
set fill {}
foreach inst [$block getInsts] {
    if {![string match FILLER* [$inst getName]]} continue
    set box [$inst getBBox]
    lappend fill $inst [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc clear_fill {x y} {
    set cleared 0
    set kept {}
    foreach {inst box} $::fill {
        lassign $box x_min y_min x_max y_max
        if {$x_max > $x - $::window_x && $x_min < $x + $::window_x && $y_max > $y - $::window_y && $y_min < $y + $::window_y} {
            dict unset ::placed $inst
            dict unset ::start_places $inst
            odb::dbInst_destroy $inst
            incr cleared
        } else {
            lappend kept $inst $box
        }
    }
    set ::fill $kept
    return $cleared
}
# CLOCK WIRES
# The new cells stay off sites under clock wires on M1 and M2 near their
# places, since a clock net routed again to make way for one came out
# longer, and the registers behind it were clocked 4.9 ps later (hold at
# u_intake.second_part[15] failed by 1.2 ps on eco-17). The keep-outs go
# once the new cells and their repair are placed.
source [file join [file dirname [info script]] held_wires.tcl]
set reach [expr {10 * [$db getDbuPerMicron]}]
set clock_keepouts {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $::way_shape]} {
        set shape $::way_shape
        if {![$shape isVia]} {
            set layer [[$shape getTechLayer] getName]
        } elseif {[$shape getTechVia] ne "NULL"} {
            set layer [[[$shape getTechVia] getBottomLayer] getName]
        } else {
            set layer M1
        }
        if {$layer ni {M1 M2}} continue
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        dict for {inst place} $position {
            if {abs($x - [lindex $place 0]) < $reach && abs($y - [lindex $place 1]) < $reach} {
                lappend clock_keepouts [odb::dbBlockage_create $block {*}[grown $shape]]
                break
            }
        }
    }
}
puts "ECO CLOCK WIRES: [llength $clock_keepouts] keep-outs over clock wires on M1 and M2"

set fill_removed 0
dict for {inst place} $position {
    lassign $place x y
    incr fill_removed [clear_fill $x $y]
    $inst setLocation [expr {int($x - [[$inst getMaster] getWidth] / 2)}] [expr {int($y - [[$inst getMaster] getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}
# Fill also goes beside the drivers of the start nets that new cells read,
# so that repair can buffer such a net near its driver
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![dict exists $placed [$driver getInst]]} continue
        lassign [$driver getAvgXY] found x y
        if {$found} { incr fill_removed [clear_fill $x $y] }
    }
}
lock_start_cells
detailed_placement
unlock_start_cells
set moved 0
dict for {inst place} $position {
    lassign [$inst getLocation] x y
    set moved [expr {max($moved, abs($x - [lindex $place 0]) + abs($y - [lindex $place 1]))}]
}
puts "ECO PLACEMENT: [dict size $position] new cells, $fill_removed fill cells taken out,\
    largest move from the mean place [format %.1f [expr {$moved / 1000.0}]] um"

# REPAIR OF THE NEW LOGIC
set ::clock_tree_built 1
estimate_parasitics -placement
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
touch_only_added
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap
report_worst_slack -max -digits 1
lock_start_cells
detailed_placement
unlock_start_cells
touch_all
foreach keepout $clock_keepouts { odb::dbBlockage_destroy $keepout }
set renamed [name_repair_cells]
puts "ECO REPAIR: $renamed cells added by repair"

# ROUTING OF THE TOUCHED NETS
source $::env(GLOBAL_ROUTE_LAYERS_TCL)
global_route -start_incremental
foreach inst [$block getInsts] {
    if {[dict exists $placed $inst]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
    }
}
# Other nets whose wires pass over a new cell on M1, or over its pins on M2
foreach inst [$block getInsts] {
    if {[dict exists $placed $inst]} continue
    add_way_box M1 [grown [$inst getBBox]]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        add_way_box M2 [grown [$iterm getBBox]]
    }
}
set in_the_way [nets_in_the_way $touched]
foreach name $in_the_way { dict set touched $name 1 }
puts "ECO NETS IN THE WAY: [llength $in_the_way] nets pass over new cells on M1 or over their pins on M2"

set routed_again [clear_wires $touched]
global_connect
global_route -end_incremental -congestion_report_file $output/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1

# HELD WIRES
set held [hold_wires $touched]
puts "ECO HELD WIRES: [expr {[llength $held] / 2}] nets"
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

set markers [release_wires $held $output/route_drc.rpt]
puts "ECO ROUTE: $markers markers on the routed top with the held wires back"

# NETS OF THE MARKERS
# A rerouted net can end too near a held one. The nets of each marker are
# then routed again with every other wire held, at most twice.
set rounds 0
while {$markers && $rounds < 2} {
    incr rounds
    set again [dict create]
    foreach name [marker_nets $output/route_drc.rpt] {
        dict set again $name 1
        if {![dict exists $touched $name]} {
            dict set touched $name 1
            incr routed_again
        }
    }
    global_route -start_incremental
    clear_wires $again
    global_connect
    global_route -end_incremental
    set held [hold_wires $again]
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
    set markers [release_wires $held $output/route_drc.rpt]
    puts "ECO ROUTE AGAIN: [dict size $again] nets of the markers, $markers markers with the held wires back"
}
if {$markers} { error "the ECO's routing leaves $markers markers" }
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
if {[moved_start_cells]} { error "start cells moved" }

# OUTPUTS
write_db $output/eco.odb
set file [open $output/routed.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
puts "ECO DONE: [llength $added] cells added for the patch, $renamed by repair, $routed_again nets routed again,\
    start cells $start_cells"
