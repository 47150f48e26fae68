# SINGLE-LANE ECO ON THE ROUTED TOP
# The released top's database with the patched netlist's changed cones put
# in by name, every other cell in place, and only touched nets routed again.
set output $::env(ECO_OUTPUT)
file mkdir $output

foreach lib $::env(ECO_LIBS) { read_liberty $lib }
read_db $::env(ECO_DB)
set db [ord::get_db]
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(SET_RC_TCL)
set_dont_use $::env(ECO_DONT_USE)
set start_cells [llength [$block getInsts]]

proc master {name} {
    set found [$::db findMaster $name]
    if {$found eq "NULL"} { error "no master $name" }
    return $found
}

proc instance {name} {
    set found [$::block findInst $name]
    if {$found eq "NULL"} { error "no instance $name in the database" }
    return $found
}

# A net of the edits: a new net of the cones, a pin's net or a port's net
proc resolve {reference} {
    lassign $reference kind name pin
    switch $kind {
        new {
            set net [$::block findNet eco_$name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block eco_$name]
                dict set ::touched [$net getName] 1
            }
            return $net
        }
        pin {
            set net [[[instance $name] findITerm $pin] getNet]
            if {$net eq "NULL"} { error "pin $name/$pin has no net" }
            return $net
        }
        port {
            set bterm [$::block findBTerm $name]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "no port $name" }
            return [$bterm getNet]
        }
    }
    error "unknown reference $reference"
}

proc connect {inst pin reference} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "no pin $pin on [$inst getName]" }
    if {[$iterm getNet] ne "NULL"} {
        dict set ::touched [[$iterm getNet] getName] 1
        $iterm disconnect
    }
    set net [resolve $reference]
    $iterm connect $net
    dict set ::touched [$net getName] 1
}

set touched [dict create]
set added {}

# NEW REGISTERS
# A scan flop beside the register file's enable, stitched into its chain
# after it: the flop that took its scan input from the enable now takes it
# from the new flop.
set neighbour [instance $::env(ECO_SCAN_NEIGHBOUR)]
proc new_register {name} {
    set inst [odb::dbInst_create $::block [master $::env(ECO_SCAN_CELL)] $name]
    lappend ::added $inst
    set neighbour_out [[$::neighbour findITerm QN] getNet]
    set next {}
    foreach iterm [$neighbour_out getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { lappend next $iterm }
    }
    if {[llength $next] != 1} { error "the enable's output feeds [llength $next] scan inputs" }
    foreach pin {CLK SE} {
        [$inst findITerm $pin] connect [[$::neighbour findITerm $pin] getNet]
    }
    [$inst findITerm SI] connect $neighbour_out
    set out [odb::dbNet_create $::block eco_[string map {. _ $ _ [ _ ] _} $name]_q]
    [$inst findITerm QN] connect $out
    set next [lindex $next 0]
    $next disconnect
    $next connect $out
    foreach net [list $out $neighbour_out] { dict set ::touched [$net getName] 1 }
    set ::scan_next [[$next getInst] getName]
}

# EDITS
set cells {}
set registers {}
proc eco_cell {name master connections} { lappend ::cells [list $name $master $connections] }
proc eco_register {kind name master connections} { lappend ::registers [list $kind $name $connections] }
source $::env(ECO_EDITS)

source $::env(GLOBAL_ROUTE_LAYERS_TCL)
global_route -start_incremental
remove_fillers

foreach name $eco_new_registers { new_register $name }
foreach cell $cells {
    lassign $cell name cell_master connections
    set inst [odb::dbInst_create $block [master $cell_master] eco_$name]
    lappend added $inst
}
foreach cell $cells {
    lassign $cell name cell_master connections
    set inst [$block findInst eco_$name]
    foreach {pin reference} $connections { connect $inst $pin $reference }
}
foreach register $registers {
    lassign $register kind name connections
    set inst [instance $name]
    foreach {pin reference} $connections { connect $inst $pin $reference }
}

# DEAD CELLS
# Cells whose outputs drive nothing any more are removed, round by round,
# with their nets once these join nothing.
set removed {}
set round 0
while 1 {
    set dead {}
    foreach inst [$block getInsts] {
        set master_cell [$inst getMaster]
        if {[$master_cell isBlock] || [$master_cell getType] ne "CORE"} continue
        if {[string match *DFF* [$master_cell getName]] || [string match SDF* [$master_cell getName]]
            || [string match ICG* [$master_cell getName]]} continue
        set outputs 0
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isOutputSignal]} continue
            incr outputs
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} { set used 1 }
        }
        if {$outputs && !$used} { lappend dead $inst }
    }
    if {![llength $dead]} break
    incr round
    foreach inst $dead {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
        dict unset touched $name
    }
}
puts "ECO EDITS: [llength $added] cells added, [llength $removed] removed in $round rounds, [dict size $touched] nets touched"

# PLACEMENT OF THE NEW CELLS
# Each new cell starts at the mean place of the nets that it joins, found
# over a few rounds since new cells also feed each other. The start cells
# are locked while the new ones are legalized into the free sites.
set placed [dict create]
set start_places [dict create]
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        dict set placed $inst [$inst getPlacementStatus]
        dict set start_places $inst [concat [$inst getLocation] [$inst getOrient]]
    }
}
proc lock_start_cells {} {
    dict for {inst status} $::placed { $inst setPlacementStatus LOCKED }
}
proc unlock_start_cells {} {
    dict for {inst status} $::placed { $inst setPlacementStatus $status }
}

# Only cells that the stage added may change
proc touch_only_added_cells {} {
    set_dont_touch [get_cells *]
    foreach inst [$::block getInsts] {
        if {![dict exists $::placed $inst]} { unset_dont_touch [get_cells [$inst getName]] }
    }
}

# Repair names its buffers from a counter, which can give a new buffer the
# name of a removed start cell. Every added cell but the new register is
# named eco_*, so no name of the start means another cell.
proc name_repair_cells {} {
    set renamed 0
    foreach inst [$::block getInsts] {
        if {[dict exists $::placed $inst] || [lsearch -exact $::added $inst] >= 0
            || [string match eco_* [$inst getName]]} continue
        $inst rename eco_[$inst getName]
        incr renamed
    }
    return $renamed
}

proc moved_start_cells {} {
    set moved {}
    dict for {inst place} $::start_places {
        if {[concat [$inst getLocation] [$inst getOrient]] ne $place} { lappend moved [$inst getName] }
    }
    puts "ECO START CELLS: [llength $moved] moved [lrange $moved 0 4]"
    return [llength $moved]
}
set core [$block getCoreArea]
set centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set position [dict create]
foreach inst $added { dict set position $inst $centre }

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
            if {!$found} { lassign [[$inst getBBox] getBox] pin_x pin_y }
        } else continue
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
        incr count
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found pin_x pin_y
        if {!$found} continue
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
        incr count
    }
    if {!$count} { return {} }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

for {set round 0} {$round < 20} {incr round} {
    foreach inst $added {
        set x 0.0
        set y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            set found [net_centre $net $inst]
            if {![llength $found]} continue
            set x [expr {$x + [lindex $found 0]}]
            set y [expr {$y + [lindex $found 1]}]
            incr count
        }
        if {$count} { dict set position $inst [list [expr {$x / $count}] [expr {$y / $count}]] }
    }
}
dict for {inst place} $position {
    lassign $place x y
    $inst setLocation [expr {int($x - [[$inst getMaster] getWidth] / 2)}] [expr {int($y - [[$inst getMaster] getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}
lock_start_cells
if {$::env(ECO_DENSITY) > 0} {
    global_placement -incremental -density $::env(ECO_DENSITY) -skip_io
}
detailed_placement
unlock_start_cells
check_placement -verbose
set moved 0
dict for {inst place} $position {
    lassign [$inst getLocation] x y
    set moved [expr {max($moved, abs($x - [lindex $place 0]) + abs($y - [lindex $place 1]))}]
}
puts "ECO PLACEMENT: [dict size $position] new cells, largest move from the mean place [format %.1f [expr {$moved / 1000.0}]] um"

# REPAIR OF THE NEW LOGIC
# Only new cells may change, and new buffers join them. The start cells keep
# their sizes and places.
set ::clock_tree_built 1
estimate_parasitics -placement
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
touch_only_added_cells
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap
report_worst_slack -max -digits 1
lock_start_cells
detailed_placement
unlock_start_cells
unset_dont_touch [get_cells *]
set renamed [name_repair_cells]
puts "ECO REPAIR: $renamed cells added by repair"

# ROUTING OF THE TOUCHED NETS
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
foreach inst [$block getInsts] {
    if {[dict exists $placed $inst]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_connect
global_route -end_incremental -congestion_report_file $output/congestion.rpt

# REPAIR ON THE GLOBAL ROUTES
# The placement estimate misses the long wires of the spread cones, so setup
# is repaired once more on the routes, again on new cells only.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
touch_only_added_cells
# Repair on routes legalizes its buffers at once, so the start cells are
# locked before it: unlocked, 22 of them moved by a site or two.
lock_start_cells
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap
detailed_placement
global_route -end_incremental
unlock_start_cells
unset_dont_touch [get_cells *]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
set renamed_route [name_repair_cells]
puts "ECO ROUTE REPAIR: $renamed_route cells added by repair"
incr renamed $renamed_route

detailed_route -output_drc $output/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
if {[moved_start_cells]} { error "start cells moved" }

# OUTPUTS
write_db $output/eco.odb
set file [open $output/removed.txt w]
puts $file [join [lsort $removed] \n]
close $file
set end_cells [llength [$block getInsts]]
puts "ECO DONE: [llength $added] cells added for the patch, $renamed by repair, [llength $removed] removed, [dict size $touched] nets touched, instances $start_cells to $end_cells"
