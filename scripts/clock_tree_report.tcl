set level $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)

proc fail {text} {
    puts "CLOCK TREE $::level $::corner FAIL: $text"
    exit 1
}

# INPUTS
foreach name {CHECK_DB CHECK_SPEF CHECK_SDC} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        fail "no file for $name ([expr {[info exists ::env($name)] ? $::env($name) : {not set}}])"
    }
}
if {![info exists ::env(CHECK_LIBS)] || [llength $::env(CHECK_LIBS)] == 0} { fail "no Liberty files given" }
foreach lib $::env(CHECK_LIBS) {
    if {![file isfile $lib]} { fail "no Liberty file $lib" }
}

# DESIGN
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_db $::env(CHECK_DB)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
source $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Midway between the early and the late arrival of the rising edge, as the
# port-register clock check reads it
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} { return "" }
    expr {($early + $late) / 2.0}
}

proc net_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return "" }
    expr {[$wire getLength] / double($::dbu)}
}

proc spread {values} {
    if {![llength $values]} { return "none" }
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    format "%d pins, min %.1f ps, mean %.1f ps, max %.1f ps" [llength $values] [lindex $values 0] $mean [lindex $values end]
}

# PORT REGISTERS
# Registers that an input reaches or that reach an output, as in the
# port-register clock check. Ports held by case analysis start no path.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] in $clock_ports} continue
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} continue
    lappend inputs $port
}
set port_registers {}
foreach pin [get_fanout -from $inputs -endpoints_only -trace_arcs enabled] {
    if {![$pin is_top_level_port]} { dict set port_registers [get_full_name [$pin instance]] 1 }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -trace_arcs enabled] {
    if {![$pin is_top_level_port]} { dict set port_registers [get_full_name [$pin instance]] 1 }
}

# TREE WALK
# From each clock port through buffers, inverters and clock gates. A gate
# counts as a level of the tree. Every other input pin reached is a sink.
set missing {}
set summary {}
set tree_nets [dict create]
set macro_pins [dict create]
foreach clock [all_clocks] {
    set clock_name [get_full_name $clock]
    set roots {}
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend roots [$bterm getNet] }
    }
    if {![llength $roots]} continue

    set cells_by_level [dict create]
    set wire_by_level [dict create]
    set nets 0
    set unrouted 0
    set wire_total 0.0
    set gates 0
    set sinks {}
    set queue {}
    foreach net $roots { lappend queue [list $net 0] }
    while {[llength $queue]} {
        lassign [lindex $queue 0] net depth
        set queue [lrange $queue 1 end]
        incr nets
        dict set tree_nets [$net getName] 1
        set length [net_length $net]
        if {$length eq ""} {
            incr unrouted
        } else {
            set wire_total [expr {$wire_total + $length}]
            if {![dict exists $wire_by_level $depth]} { dict set wire_by_level $depth 0.0 }
            dict set wire_by_level $depth [expr {[dict get $wire_by_level $depth] + $length}]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set cell [get_cells [$inst getName]]
            set tree_cell [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
            set gate [expr {!$tree_cell && [get_property $cell is_clock_gate]}]
            if {!$tree_cell && !$gate} {
                lappend sinks [list [$inst getName]/[[$iterm getMTerm] getName] $depth]
                continue
            }
            # A gate's enable is no part of the tree
            if {$gate && ![get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] is_clock]} continue
            if {$gate} { incr gates }
            dict lappend cells_by_level [expr {$depth + 1}] [[$inst getMaster] getName]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    set buffers [expr {[llength [concat {*}[dict values $cells_by_level]]] - $gates}]
    if {$buffers == 0} {
        lappend missing $clock_name
        puts "$clock_name: no buffer between the port and its [llength $sinks] sinks"
        continue
    }

    # LEVELS AND CELLS
    set depths [lsort -integer -unique [lmap sink $sinks {lindex $sink 1}]]
    puts [format "%s: %d sinks, %d tree cells (%d buffers and inverters, %d gates), levels %d to %d" \
        $clock_name [llength $sinks] [expr {$buffers + $gates}] $buffers $gates [lindex $depths 0] [lindex $depths end]]
    puts [format "%s: tree wire %.1f um on %d nets%s" $clock_name $wire_total $nets \
        [expr {$unrouted ? ", $unrouted nets without wires" : ""}]]
    if {[dict exists $wire_by_level 0]} {
        puts [format "%s: level 0, the port's net, wire %.1f um" $clock_name [dict get $wire_by_level 0]]
    }
    set sizes [dict create]
    foreach depth [lsort -integer [dict keys $cells_by_level]] {
        set count [dict create]
        foreach master [dict get $cells_by_level $depth] {
            dict incr count $master
            dict incr sizes $master
        }
        set wire [expr {[dict exists $wire_by_level $depth] ? [dict get $wire_by_level $depth] : 0.0}]
        set list {}
        dict for {master number} $count { lappend list "$number $master" }
        puts [format "%s: level %d, %s, wire driven %.1f um" $clock_name $depth [join [lsort -dictionary $list] ", "] $wire]
    }
    set list {}
    dict for {master number} $sizes { lappend list "$number $master" }
    puts "$clock_name: cells [join [lsort -dictionary $list] {, }]"

    # ARRIVALS
    set registers {}
    set port_times {}
    set macro_times [dict create]
    foreach sink $sinks {
        lassign $sink name depth
        set pin [get_pins $name]
        set time [arrival $pin]
        if {$time eq ""} continue
        set inst [[$block findITerm $name] getInst]
        if {[[$inst getMaster] isBlock]} {
            dict lappend macro_times [[$inst getMaster] getName] $time
            if {![dict exists $macro_pins [$inst getName]]} { dict set macro_pins [$inst getName] $name }
        } elseif {[dict exists $port_registers [get_full_name [$pin instance]]]} {
            lappend port_times $time
            lappend registers $time
        } else {
            lappend registers $time
        }
    }
    puts "$clock_name $corner port registers: [spread $port_times]"
    puts "$clock_name $corner all registers: [spread $registers]"
    dict for {master times} $macro_times {
        puts "$clock_name $corner $master clock pins: [spread $times]"
    }
    if {[llength $port_times]} {
        lappend summary [format "%s port registers mean %.1f ps, %d buffers, %.0f um" $clock_name \
            [expr {[tcl::mathop::+ {*}$port_times] / [llength $port_times]}] $buffers $wire_total]
    }
}

# PATHS TO THE MACROS
# Every tree cell from the port to the first clock pin of each macro, with
# the arrival at its output and the wire that it drives
foreach name [dict values $macro_pins] {
    set steps {}
    set iterm [$block findITerm $name]
    while {$iterm ne ""} {
        set net [$iterm getNet]
        set length [net_length $net]
        set length [expr {$length eq "" ? "-" : [format %.1f $length]}]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set steps [linsert $steps 0 "port, $length um"]
            break
        }
        set inst [$driver getInst]
        lassign [$inst getLocation] x y
        set time [arrival [get_pins [$inst getName]/[[$driver getMTerm] getName]]]
        set steps [linsert $steps 0 [format "%s %s at (%.1f, %.1f), %.1f ps, %s um" [$inst getName] \
            [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $time $length]]
        set iterm ""
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" && [dict exists $tree_nets [[$input getNet] getName]]} {
                set iterm $input
                break
            }
        }
    }
    puts [format "%s at %.1f ps: %s" $name [arrival [get_pins $name]] [join $steps " > "]]
}

if {[llength $missing]} { fail "no clock tree on [join $missing {, }]" }
puts "CLOCK TREE $level $corner: [join $summary {; }]"
