set corner $::env(CHECK_CORNER)
set side $::env(CHECK_SIDE)
set view $::env(CHECK_VIEW)
set output $::env(CHECK_OUTPUT)
set limit $::env(CHECK_LIMIT)
set name [expr {$view eq "" ? "flat" : $view}]
set flat_slacks $output/flat_$corner.txt
file mkdir $output

proc fail {text} {
    puts "VIEW BOUNDARY $::name $::corner FAIL: $text"
    exit 1
}

# Worst slack through each pin, or "untimed"
proc slacks {pins} {
    set found {}
    foreach pin $pins {
        set slack [get_property $pin slack_$::side]
        if {![string is double -strict $slack] || abs($slack) > 1e6} { set slack untimed }
        dict set found [get_full_name $pin] $slack
    }
    return $found
}

# DESIGN
read_lef $::env(CHECK_TECH_LEF)
foreach lef $::env(CHECK_LEFS) { read_lef $lef }
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
if {$view eq ""} {
    read_verilog $::env(CHECK_BANK_NETLIST)
    read_verilog $::env(CHECK_TOP_NETLIST)
    link_design -hier scu
    read_spef $::env(CHECK_TOP_SPEF)
    foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} { read_spef -path $bank $::env(CHECK_BANK_SPEF) }
} elseif {$view eq "scu_bank"} {
    read_lef $::env(CHECK_VIEW_LEF)
    read_liberty $::env(CHECK_VIEW_LIB)
    read_verilog $::env(CHECK_TOP_NETLIST)
    link_design scu
    read_spef $::env(CHECK_TOP_SPEF)
} else {
    # One instance of the top's view, with the ports of the top's netlist
    set file [open $::env(CHECK_TOP_NETLIST)]
    set netlist [read $file]
    close $file
    if {![regexp {module scu \(([^;]*)\);} $netlist -> ports]} { fail "no module scu in the top's netlist" }
    set ports [lmap port [split $ports ,] { string trim $port }]
    set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s[^;]*;} $netlist]
    set connections [lmap port $ports { format ".%s(%s)" $port $port }]
    set file [open $output/scu_wrapper.v w]
    puts $file "module scu_wrapper ([join $ports {, }]);\n[join $declarations \n]\nscu u_scu ([join $connections {, }]);\nendmodule"
    close $file
    read_lef $::env(CHECK_VIEW_LEF)
    read_liberty $::env(CHECK_VIEW_LIB)
    read_verilog $output/scu_wrapper.v
    link_design scu_wrapper
}

# CONSTRAINTS
# Port budgets count from the clock's edge at the port, because the wrapper
# of the top's view has no register to take a reference from. The offset is
# the same in flat timing and through a view, so the differences stand.
source $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# BOUNDARY PINS
set clock_ports [get_ports -quiet {clk_core cfg_clk}]
set top_ports [lmap port [get_ports *] { if {$port in $clock_ports} continue; set port }]
set bank_pins [lmap pin [get_pins -quiet u_bank?/*] { if {[string match */clk_core [get_full_name $pin]]} continue; set pin }]
if {$view eq ""} {
    if {[llength $bank_pins] == 0} { fail "no bank pins" }
    set file [open $flat_slacks w]
    dict for {pin slack} [slacks [concat $bank_pins $top_ports]] { puts $file "$pin $slack" }
    close $file
    puts "VIEW BOUNDARY flat $corner PASS: [expr {[llength $bank_pins] + [llength $top_ports]}] pins timed"
    exit 0
}
set pins [expr {$view eq "scu_bank" ? $bank_pins : $top_ports}]
if {[llength $pins] == 0} { fail "no pins on the boundary of $view" }
set view_slacks [slacks $pins]
set directions {}
foreach pin $pins { dict set directions [get_full_name $pin] [get_property $pin direction] }

# AGAINST FLAT TIMING
if {[catch {open $flat_slacks} file]} { fail "no flat timing at $flat_slacks" }
set flat {}
while {[gets $file line] >= 0} {
    if {[llength $line] != 2} { fail "unparsed line of $flat_slacks: $line" }
    dict set flat {*}$line
}
close $file

# A group is the ports that share the word before the first underscore, by
# direction, or a port of its own where no other shares its word.
set words {}
dict for {pin slack} $view_slacks {
    regexp {([^/\[]+)(\[\d+\])?$} $pin -> port
    dict set words [lindex [split $port _] 0] $port 1
}
set missing {}
set one_sided {}
set groups {}
dict for {pin slack} $view_slacks {
    if {![dict exists $flat $pin]} { lappend missing $pin; continue }
    set reference [dict get $flat $pin]
    if {$slack eq "untimed" && $reference eq "untimed"} continue
    if {$slack eq "untimed" || $reference eq "untimed"} { lappend one_sided $pin; continue }
    regexp {([^/\[]+)(\[\d+\])?$} $pin -> port
    set word [lindex [split $port _] 0]
    set group [expr {[dict size [dict get $words $word]] > 1 ? "${word}_*" : $port}]
    lappend group [dict get $directions $pin]
    foreach pattern $::env(CHECK_UNJUDGED) {
        if {[string match $pattern $pin]} { set group [list $port [dict get $directions $pin] unjudged] }
    }
    set difference [expr {$slack - $reference}]
    if {![dict exists $groups $group]} {
        dict set groups $group [list 0 $difference $pin $difference]
    }
    lassign [dict get $groups $group] count most most_pin least
    if {$difference > $most} { set most $difference; set most_pin $pin }
    set least [expr {min($least, $difference)}]
    dict set groups $group [list [incr count] $most $most_pin $least]
}
if {[llength $missing]} { fail "[llength $missing] pins missing from flat timing: [join [lrange $missing 0 4] {, }]" }

# REPORT
# View slack less flat slack in ps, where a positive figure reads optimistic
set check [expr {$side eq "max" ? "setup" : "hold"}]
puts [format "%-16s %-6s %5s %8s %8s  %s" group dir pins most least "most at"]
set worst ""
foreach group [lsort [dict keys $groups]] {
    lassign [dict get $groups $group] count most most_pin least
    lassign $group label direction unjudged
    puts [format "%-16s %-6s %5d %+8.1f %+8.1f  %s%s" $label $direction $count $most $least $most_pin \
        [expr {$unjudged eq "" ? "" : ", not judged"}]]
    if {$unjudged eq "" && ($worst eq "" || $most > [lindex $worst 0])} { set worst [list $most $most_pin] }
}
if {$worst eq ""} { fail "no pin timed on both sides" }
lassign $worst most most_pin
set figures [format "%s, view at most %+.1f ps against flat timing (%s), bar %s ps optimistic" $check $most $most_pin $limit]
if {[llength $one_sided]} { fail "$figures; [llength $one_sided] pins timed on one side only: [join [lrange $one_sided 0 4] {, }]" }
if {$most > $limit} { fail $figures }
puts "VIEW BOUNDARY $view $corner PASS: $figures"
