set level $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
set spef $::env(CHECK_SPEF)

proc fail {text} {
    puts "PORT CLOCK $::level $::corner FAIL: $text"
    exit 1
}

# Midway between the early and the late arrival of the rising edge.
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        fail "no clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

# Value of a clock tree path table of the bank's view at the given slew.
proc view_tree_path {text type slew} {
    set table [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)}]
    if {![regexp $table $text -> template values]} { fail "no $type in the bank's view" }
    set index [string map [list NAME $template] {lu_table_template\(NAME\) \{[^\}]*?index_1\("([^"]+)"\)}]
    if {![regexp $index $text -> slews]} { fail "no index of $template in the bank's view" }
    set slews [split [string map {" " ""} $slews] ,]
    set values [split [string map {" " ""} $values] ,]
    for {set index 1} {$index < [llength $slews] - 1 && [lindex $slews $index] < $slew} {incr index} {}
    set slew0 [lindex $slews $index-1]
    set slew1 [lindex $slews $index]
    set value0 [lindex $values $index-1]
    set value1 [lindex $values $index]
    expr {$value0 + ($value1 - $value0) * ($slew - $slew0) / ($slew1 - $slew0)}
}

# DESIGN
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_db $::env(CHECK_DB)
read_spef $spef
set ::clock_tree_built 1
source $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# PORT PATHS
# Ports held by case analysis and the clock ports start no port path.
set clock_ports [get_ports -quiet {clk_core cfg_clk}]
set inputs {}
foreach port [all_inputs] {
    if {$port in $clock_ports} continue
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} continue
    lappend inputs $port
}
set from_inputs {}
foreach pin [get_fanout -from $inputs -endpoints_only -trace_arcs enabled] {
    if {![$pin is_top_level_port]} { dict set from_inputs [get_full_name [$pin instance]] 1 }
}
set to_outputs {}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -trace_arcs enabled] {
    if {![$pin is_top_level_port]} { dict set to_outputs [get_full_name [$pin instance]] 1 }
}

# ARRIVALS AT THE PORT REGISTERS
# Macros and clock gates are no sinks of the tree, as at sign-off.
set failed {}
set summary {}
foreach clock [all_clocks] {
    set clock_name [get_full_name $clock]
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        set name [get_full_name $cell]
        if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
        if {![dict exists $from_inputs $name] && ![dict exists $to_outputs $name]} continue
        dict set arrivals [get_full_name $pin] [arrival $pin]
    }
    if {![dict size $arrivals]} { fail "no port registers on $clock_name" }
    set times [lsort -real [dict values $arrivals]]
    set earliest [lindex $times 0]
    set latest [lindex $times end]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set off [expr {max($latest - $mean, $mean - $earliest)}]
    set period [get_property $clock period]
    set bound [expr {max(0.05 * $period, 30.0)}]
    foreach {pin time} $arrivals {
        if {$time == $earliest} { set first $pin }
        if {$time == $latest} { set last $pin }
    }
    puts [format "%s: %d port registers, insertion min %.1f ps, max %.1f ps, mean %.1f ps, skew %.1f ps" \
        $clock_name [llength $times] $earliest $latest $mean [expr {$latest - $earliest}]]
    puts [format "%s: earliest %s, latest %s" $clock_name $first $last]
    puts [format "%s: farthest from the mean %.1f ps (bound %.2f ps)" $clock_name $off $bound]
    lappend summary [format "%s %.1f ps from the mean (bound %.2f ps), skew %.1f ps" \
        $clock_name $off $bound [expr {$latest - $earliest}]]
    if {$off > $bound} { lappend failed $clock_name }
}

# BANK CLOCK PINS AT THE TOP
# The view gives the bank's own insertion as its clock tree paths.
if {[info exists ::env(CHECK_BANK_VIEW)] && $::env(CHECK_BANK_VIEW) ne ""} {
    set handle [open $::env(CHECK_BANK_VIEW)]
    set view [read $handle]
    close $handle
    foreach bank [get_cells {u_bank0 u_bank1 u_bank2 u_bank3}] {
        set pin [get_pins [get_full_name $bank]/clk_core]
        set at [arrival $pin]
        set slew [get_property $pin slew_max_rise]
        set early [view_tree_path $view min_clock_tree_path $slew]
        set late [view_tree_path $view max_clock_tree_path $slew]
        set line [format "%s/clk_core: arrival %.1f ps, slew %.1f ps, bank tree %.1f to %.1f ps, bank registers %.1f to %.1f ps" \
            [get_full_name $bank] $at $slew $early $late [expr {$at + $early}] [expr {$at + $late}]]
        if {[info exists ::env(CHECK_BANK_PORT_MEAN)] && $::env(CHECK_BANK_PORT_MEAN) ne ""} {
            append line [format ", bank port registers %.1f ps" [expr {$at + $::env(CHECK_BANK_PORT_MEAN)}]]
        }
        puts $line
    }
}

if {[llength $failed]} { fail [join $summary ", "] }
puts "PORT CLOCK $level $corner PASS: [join $summary {, }]"
