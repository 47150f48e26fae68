# COUNT-HOLD LAYOUT, METAL ONLY
# The edited top keeps every cell, place and fill cell of the routed top.
# Only the touched nets, and the held nets whose wires cover a used spare's
# pins on M1 or M2, are routed again, on MECO_LAYERS alone.
set output $::env(MECO_OUTPUT)
file mkdir $output

foreach lib $::env(MECO_LIBS) { read_liberty $lib }
read_db $::env(MECO_DB)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(SET_RC_TCL)

set touched [dict create]
set file [open $::env(MECO_TOUCHED)]
foreach name [split [string trim [read $file]] \n] { dict set touched $name 1 }
close $file
set used {}
set file [open $::env(MECO_USED)]
foreach line [split [string trim [read $file]] \n] { lappend used [lindex $line 0] }
close $file

set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [concat [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# NETS IN THE WAY
# A spare's open output carried no net, so the base route was free to
# cross its pins. The pins of every used spare are the boxes.
source [file join [file dirname [info script]] held_wires.tcl]
foreach name $used {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        add_way_box M1 [grown [$iterm getBBox]]
        add_way_box M2 [grown [$iterm getBBox]]
    }
}
set in_the_way [nets_in_the_way $touched]
foreach name $in_the_way { dict set touched $name 1 }
puts "MECO NETS IN THE WAY: [llength $in_the_way] held nets cover a used spare's pins on M1 or M2"

# GLOBAL ROUTES OF THE TOUCHED NETS
source $::env(GLOBAL_ROUTE_LAYERS_TCL)
lassign $::env(MECO_LAYERS) bottom top
set_routing_layers -signal $bottom-$top
global_route -start_incremental
set routed_again [clear_wires $touched]
global_connect
global_route -end_incremental -congestion_report_file $output/congestion.rpt

# DETAILED ROUTES, EVERY OTHER WIRE HELD
set held [hold_wires $touched]
puts "MECO HELD WIRES: [expr {[llength $held] / 2}] nets"
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
set markers [release_wires $held $output/route_drc.rpt]
puts "MECO ROUTE: $markers markers on the routed top with the held wires back"
if {$markers} { error "the metal-only ECO's routing leaves $markers markers" }

# Cells, places and fill as in the start layout
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name]
        || [dict get $places $name] ne [concat [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
        incr changed
    }
}
if {$changed || [llength [$block getInsts]] != [dict size $places]} {
    error "$changed cells changed and [expr {[llength [$block getInsts]] - [dict size $places]}] added"
}
check_placement

# OUTPUTS
write_db $output/meco.odb
set file [open $output/routed.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
set file [open $output/in_the_way.txt w]
puts $file [join [lsort $in_the_way] \n]
close $file
puts "MECO DONE: [llength $used] spares used, $routed_again nets routed again ([llength $in_the_way] of them in the way),\
    cells [dict size $places] unchanged"
