# COUNT-HOLD EDITS ON SPARE CELLS
# CTRL[2] is made from the routed top's spare cells alone: only connections
# change, and no cell is added, removed or moved. Nothing is routed here, so
# the edited netlist can be proven against the patched RTL before layout.
set output $::env(MECO_OUTPUT)
file mkdir $output

foreach lib $::env(MECO_LIBS) { read_liberty $lib }
read_db $::env(MECO_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_cells [llength [$block getInsts]]

proc instance {name} {
    set found [$::block findInst $name]
    if {$found eq "NULL"} { error "no instance $name in the database" }
    return $found
}

# Distance from the spare to the cell that it joins, both by their lower
# left corners as the plan reads them
proc corner {inst} {
    lassign [$inst getLocation] x y
    list $x $y
}

# EDITS
# A used spare's inputs leave its cluster's tie net, and the spare keeps its
# name and place. Every net whose pins change is routed again.
set touched [dict create]
set used [dict create]
proc touch {net} { dict set ::touched [$net getName] 1 }

proc net {name} {
    set found [$::block findNet $name]
    if {$found eq "NULL"} { error "no net $name" }
    return $found
}

proc free_pin {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} return
    touch $net
    set keep [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $keep
}

proc meco_cell {name role x y} {
    set inst [instance $name]
    lassign [corner $inst] cell_x cell_y
    dict set ::used $name [list $role [expr {hypot($cell_x - $x, $cell_y - $y) / double($::dbu)}]]
    $inst setDoNotTouch 0
}
proc meco_net {name cell pin} {
    set iterm [[instance $cell] findITerm $pin]
    free_pin $iterm
    set new [odb::dbNet_create $::block $name]
    $iterm connect $new
    touch $new
}
proc meco_input {cell pin net_name} {
    set iterm [[instance $cell] findITerm $pin]
    free_pin $iterm
    $iterm connect [net $net_name]
    touch [net $net_name]
}
interp alias {} meco_load {} meco_input
source $::env(MECO_EDITS)

dict for {name entry} $used {
    if {![string match *_flop [regsub {_[0-9]+$} $name {}]]} { [instance $name] setDoNotTouch 1 }
}
if {[llength [$block getInsts]] != $start_cells} { error "the edits changed the number of cells" }

# OUTPUTS
write_db $output/edited.odb
source [file join [file dirname [info script]] edited_netlist.tcl]
write_edited_netlist $output/edited.v
set file [open $output/touched.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
set file [open $output/used.txt w]
dict for {name entry} $used {
    lassign $entry role distance
    puts $file [format "%-24s %-8s %6.1f um  %s" $name [[[instance $name] getMaster] getName] $distance $role]
}
close $file
puts "MECO EDITS: [dict size $used] spares used, [dict size $touched] nets touched, cells $start_cells before and after"
