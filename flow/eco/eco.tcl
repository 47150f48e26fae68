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
set removed 0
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
        odb::dbInst_destroy $inst
        incr removed
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
        dict unset touched $name
    }
}
puts "ECO EDITS: [llength $added] cells added, $removed removed in $round rounds, [dict size $touched] nets touched"

# PLACEMENT OF THE NEW CELLS
# Every start cell is locked, and the new ones are spread among them. Packed
# at 0.8 near their old places in the spine they left 21,783 router markers,
# and at 0.2 none.
set placed [dict create]
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} { dict set placed $inst [$inst getPlacementStatus] }
}
dict for {inst status} $placed { $inst setPlacementStatus LOCKED }
global_placement -incremental -density $::env(ECO_DENSITY) -skip_io
detailed_placement
dict for {inst status} $placed { $inst setPlacementStatus $status }
check_placement -verbose

# ROUTING OF THE TOUCHED NETS
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_connect
global_route -end_incremental -congestion_report_file $output/congestion.rpt
detailed_route -output_drc $output/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# OUTPUTS
write_db $output/scu_eco.odb
write_def $output/scu_eco.def
set physical {}
foreach lib [$db getLibs] {
    foreach cell_master [$lib getMasters] {
        set signals 0
        foreach mterm [$cell_master getMTerms] { incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}] }
        if {!$signals} { lappend physical [$cell_master getName] }
    }
}
write_verilog -remove_cells $physical $output/scu_eco.v
set end_cells [llength [$block getInsts]]
puts "ECO DONE: [llength $added] cells added, $removed removed, [dict size $touched] nets touched, instances $start_cells to $end_cells"
