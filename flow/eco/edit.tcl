# SINGLE-LANE EDITS ON THE ROUTED TOP
# The patch cells, the new register and the moved loads go into a copy of
# the released top's database. Nothing is placed or routed here, so the
# edited netlist can be proven against the patched RTL before layout.
set output $::env(ECO_OUTPUT)
file mkdir $output

foreach lib $::env(ECO_LIBS) { read_liberty $lib }
read_db $::env(ECO_DB)
set db [ord::get_db]
set block [ord::get_db_block]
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

proc routed_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "no net $name in the database" }
    return $net
}

# A net of the edits: a routed net, a patch cell's output or the new
# register's output
proc resolve {reference} {
    lassign $reference kind name
    switch $kind {
        net { return [routed_net $name] }
        new { return [routed_net eco_${name}_y] }
        register { return [[[instance $name] findITerm QN] getNet] }
    }
    error "unknown reference $reference"
}

proc touch {net} { dict set ::touched [$net getName] 1 }

# Logic cells whose outputs drive nothing, spares and registers aside
proc idle_cells {} {
    set idle {}
    foreach inst [$::block getInsts] {
        set master_cell [$inst getMaster]
        if {[$master_cell isBlock] || [$master_cell getType] ne "CORE" || [$inst isDoNotTouch]} continue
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
        if {$outputs && !$used} { lappend idle $inst }
    }
    return $idle
}

set touched [dict create]
set added {}

# NEW REGISTER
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
    touch $out
    touch $neighbour_out
    return $inst
}

# EDITS
set idle_before [dict create]
foreach inst [idle_cells] { dict set idle_before [$inst getName] 1 }
set cells {}
set register_inputs {}
set points {}
set pins {}
proc eco_cell {name master connections} { lappend ::cells [list $name $master $connections] }
proc eco_register_input {pin reference} { lappend ::register_inputs $pin $reference }
proc eco_point {net reference} { lappend ::points [list $net $reference] }
proc eco_pin {name pin reference} { lappend ::pins [list $name $pin $reference] }
source $::env(ECO_EDITS)

if {[llength $eco_new_registers] != 1} { error "one new register expected" }
set register [new_register [lindex $eco_new_registers 0]]

# Loads of each point are taken before any patch cell reads the point
set point_loads {}
foreach point $points {
    lassign $point name reference
    set net [routed_net $name]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength [$net getBTerms]]} { error "point $name drives a port" }
    lappend point_loads [list $net $loads $reference]
}

foreach cell $cells {
    lassign $cell name cell_master connections
    set inst [odb::dbInst_create $block [master $cell_master] eco_$name]
    lappend added $inst
    set out [odb::dbNet_create $block eco_${name}_y]
    [$inst findITerm Y] connect $out
    touch $out
}
foreach cell $cells {
    lassign $cell name cell_master connections
    set inst [instance eco_$name]
    foreach {pin reference} $connections {
        set net [resolve $reference]
        [$inst findITerm $pin] connect $net
        touch $net
    }
}
foreach {pin reference} $register_inputs {
    set net [resolve $reference]
    [$register findITerm $pin] connect $net
    touch $net
}

# MOVED LOADS
# The cell that drives a point's loads is placed on the path from the point's
# driver to those loads, so its net and the point's are its anchors.
set anchors {}
foreach point $point_loads {
    lassign $point net loads reference
    set source [resolve $reference]
    lappend anchors "eco_[lindex $reference 1] [$net getName] [$source getName]"
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $source
    }
    touch $net
    touch $source
}
foreach pin $pins {
    lassign $pin name pin_name reference
    set iterm [[instance $name] findITerm $pin_name]
    touch [$iterm getNet]
    $iterm disconnect
    set net [resolve $reference]
    $iterm connect $net
    touch $net
}

# DEAD CELLS
# A start cell whose output now drives nothing is removed, round by round,
# with its nets once these join nothing. Spare cells, which are don't-touch
# and drive nothing by design, stay, and so do cells that drove nothing
# before the edits, such as a clock buffer that the tree builder left
# without loads.
set removed {}
set round 0
while 1 {
    set dead {}
    foreach inst [idle_cells] {
        if {![dict exists $idle_before [$inst getName]]} { lappend dead $inst }
    }
    if {![llength $dead]} break
    incr round
    foreach inst $dead {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { touch $net }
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

# OUTPUTS
write_db $output/edited.odb
source [file join [file dirname [info script]] edited_netlist.tcl]
write_edited_netlist $output/edited.v
set file [open $output/removed.txt w]
puts $file [join [lsort $removed] \n]
close $file
set file [open $output/anchors.txt w]
puts $file [join $anchors \n]
close $file
set file [open $output/touched.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
puts "ECO EDITS: [llength $added] cells added, [llength $removed] removed in $round rounds,\
    [llength $points] points, [dict size $touched] nets touched, instances $start_cells to [llength [$block getInsts]]"
