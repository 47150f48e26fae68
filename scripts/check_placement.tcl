set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}
proc pass {message} {
    puts "pass $message"
}

# INPUTS
# The placed DEF, one mode's constraints, the generated technology set-up
# and, at the top, the bank's abstract and slow view
set technology [dict create]
set handle [open $::env(CHECK_TECHNOLOGY)]
foreach line [split [read $handle] \n] {
    if {[regexp {^(\w+)\s*:=\s*(.*?)\s*$} $line -> name value]} {
        dict set technology $name $value
    }
}
close $handle
set extra_lefs [expr {[info exists ::env(CHECK_LEFS)] ? $::env(CHECK_LEFS) : ""}]
set extra_libs [expr {[info exists ::env(CHECK_LIBS)] ? $::env(CHECK_LIBS) : ""}]

read_lef [dict get $technology TECH_LEF]
foreach lef [concat [dict get $technology TECH_CELL_LEFS] [dict get $technology TECH_SRAM_LEF] $extra_lefs] {
    read_lef $lef
}
foreach lib [concat [dict get $technology TECH_LIBS_SLOW] [dict get $technology TECH_SRAM_LIB] $extra_libs] {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
puts "placement check of [$block getName] in $::env(CHECK_DEF) with $::env(CHECK_SDC)"

# CONSTRAINTS
# Each pattern of an object query in the constraints must match something.
# The queries are wrapped while the file is read, one pattern at a time.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::checked_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set options {}
        set patterns {}
        foreach word $args {
            if {[string match -* $word]} {
                lappend options $word
            } else {
                lappend patterns {*}$word
            }
        }
        if {"-quiet" ni $options && "-of_objects" ni $options} {
            foreach pattern $patterns {
                if {[llength [::checked_COMMAND -quiet {*}[lsearch -all -inline -not $options -quiet] $pattern]] == 0} {
                    lappend ::unmatched "COMMAND $pattern"
                }
            }
        }
        uplevel 1 [list ::checked_COMMAND {*}$args]
    }]
}
read_sdc $::env(CHECK_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ""
    rename ::checked_$command ::$command
}
foreach query [lsort -unique $unmatched] {
    fail "constraints: $query matches nothing"
}
if {[llength $unmatched] == 0} {
    pass "constraints: every query matches"
}

# Unconstrained endpoints, unclocked registers, inputs without delay, loops.
# An endpoint that only a set_max_delay bounds (an asynchronous reset into
# its synchronizer) is listed as unconstrained but has a finite slack, and
# counts as constrained.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay -loops -generated_clocks
set setup_report [string trim [sta::redirect_string_end]]
set findings {}
set section ""
foreach line [split $setup_report \n] {
    # Logged messages with an identifier are not findings of check_setup
    if {[regexp {^\[[A-Z]+ [A-Z]+-[0-9]+\]} $line]} continue
    if {[string match "*unconstrained endpoints*" $line]} {
        set section endpoints
    } elseif {![string match "  *" $line]} {
        set section other
        lappend findings $line
    } elseif {$section eq "endpoints"} {
        set name [string trim $line]
        set endpoint [get_pins -quiet $name]
        if {[llength $endpoint] == 0} { set endpoint [get_ports -quiet $name] }
        set slack [expr {[llength $endpoint] ? [get_property $endpoint slack_max] : ""}]
        if {![string is double -strict $slack] || abs($slack) > 1e20} {
            lappend findings "unconstrained endpoint $name"
        }
    } else {
        lappend findings $line
    }
}
foreach finding [lrange $findings 0 39] {
    fail "constraints: $finding"
}
if {[llength $findings] == 0} {
    pass "constraints: check_setup finds no unconstrained or unclocked path"
}

# MACROS
# Inside the core, upright or flipped, fixed, and apart from each other
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set macro_faults 0
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name: outside the core"
        incr macro_faults
    }
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
        fail "macro $name: orientation [$inst getOrient]"
        incr macro_faults
    }
    if {![$inst isFixed]} {
        fail "macro $name: placement [$inst getPlacementStatus]"
        incr macro_faults
    }
    foreach other $macros {
        if {[$other getName] <= $name} continue
        set other_box [$other getBBox]
        if {[$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax]
            && [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
            fail "macro $name: overlaps [$other getName]"
            incr macro_faults
        }
    }
}
if {$macro_faults == 0} {
    pass "macros: [llength $macros] inside the core, fixed, in legal orientations, apart"
}

if {[catch {check_placement -verbose} message]} {
    fail "placement: $message"
} else {
    pass "placement: check_placement is clean"
}

# SUPPLY
# Every supply pin of every instance is on a supply net of its kind
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            if {$unconnected < 20} {
                fail "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
            }
            incr unconnected
        }
    }
}
if {$unconnected > 0} {
    fail "supply: $unconnected supply pins are unconnected"
} else {
    pass "supply: every supply pin is connected"
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    if {[catch {check_power_grid -net [$net getName]} message]} {
        fail "supply: grid of [$net getName]: $message"
    } else {
        pass "supply: grid of [$net getName] is connected"
    }
}

# VERDICT
if {$failures > 0} {
    puts "PLACEMENT FAIL: $failures failed"
    exit 1
}
puts "PLACEMENT PASS"
exit 0
