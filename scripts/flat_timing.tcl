set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set output $::env(CHECK_OUTPUT)
set banks {u_bank0 u_bank1 u_bank2 u_bank3}
file mkdir $output

proc fail {text} {
    puts "FLAT TIMING $::mode $::corner FAIL: $text"
    exit 1
}

proc worst {side args} {
    with_output_to_variable text { report_worst_slack -$side -digits 2 {*}$args }
    if {![regexp "worst slack $side (-?\[0-9.\]+)" $text -> slack]} { fail "unparsed slack report: $text" }
    return $slack
}

# Slack, start and end of the worst path through the given pins.
proc worst_path {side pins} {
    with_output_to_variable detail { report_checks -path_delay $side -through $pins -digits 2 }
    if {![regexp {Startpoint: (\S+)} $detail -> start] || ![regexp {Endpoint: (\S+)} $detail -> end]
        || ![regexp {(-?[0-9.]+)\s+slack} $detail -> slack]} {
        fail "unparsed path report: [string range $detail 0 200]"
    }
    return [list $slack $start $end]
}

# NETLISTS
read_lef $::env(CHECK_TECH_LEF)
foreach lef $::env(CHECK_LEFS) { read_lef $lef }
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_verilog $::env(CHECK_BANK_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design -hier scu
foreach bank $banks {
    if {[llength [get_cells -quiet $bank]] != 1} { fail "no instance $bank" }
}

# EXTRACTED WIRES
read_spef $::env(CHECK_TOP_SPEF)
foreach bank $banks { read_spef -path $bank $::env(CHECK_BANK_SPEF) }

# Tie cells drive their loads by abutment, and an unused output has no net.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "unparsed annotation report"
}
set missing {}
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> pin_name]} continue
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL"} { fail "unannotated driver $pin_name not found" }
    if {[$pin net] eq "NULL" || [string match TIE* [get_property [$pin instance] ref_name]]} continue
    lappend missing $pin_name
}
puts "unannotated drivers: $unannotated, of which on tie cells or unused outputs [expr {$unannotated - [llength $missing]}]"
if {[llength $missing] || $partial} { fail "drivers without extracted wires: [lrange $missing 0 4]" }

# CONSTRAINTS BEHIND THE TREE
# The extracted wires are read before the constraints, so that the port
# budgets count from the clock arrivals on the routed wires.
set ::clock_tree_built 1
source $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# PORT BUDGET REFERENCE
# The constraints count port budgets from the register nearest the mean
# clock arrival. Flat, the banks' registers would join that mean and move
# every budget by some 60 ps, so the reference is taken from the top's own
# registers, as at the top's sign-off, and the constraints are read again.
set references {}
foreach clock [all_clocks] {
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[string match u_bank?/* [get_full_name $pin]] || [get_property $cell is_macro]
            || [string match ICG* [get_property $cell ref_name]]} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} continue
        dict set arrivals $pin [expr {($early + $late) / 2.0}]
    }
    if {![dict size $arrivals]} continue
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set nearest ""
    dict for {pin time} $arrivals {
        if {$nearest eq "" || abs($time - $mean) < $gap} { set nearest $pin; set gap [expr {abs($time - $mean)}] }
    }
    dict set references [get_full_name $clock] $nearest
    puts [format "port budgets of %s: mean arrival %.1f ps over %d top registers, reference %s" \
        [get_full_name $clock] $mean [dict size $arrivals] [get_full_name $nearest]]
}

proc with_top_reference {command args} {
    set at [lsearch -exact $args -reference_pin]
    set clock [lindex $args [lsearch -exact $args -clock]+1]
    if {$at >= 0 && [dict exists $::references $clock]} { lset args $at+1 [dict get $::references $clock] }
    $command {*}$args
}
foreach command {set_input_delay set_output_delay} {
    rename ::$command ::sdc_$command
    interp alias {} ::$command {} with_top_reference ::sdc_$command
}
source $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# WHOLE DESIGN
set setup [worst max]
set hold [worst min]
report_checks -path_delay max -group_path_count 20 -digits 1 > $output/setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $output/hold.rpt
report_tns -digits 1 > $output/summary.rpt

# PATHS ACROSS A BANK BOUNDARY
set boundary {}
foreach bank $banks {
    foreach pin [get_pins $bank/*] {
        if {[get_full_name $pin] ne "$bank/clk_core"} { lappend boundary $pin }
    }
}
lassign [worst_path max $boundary] boundary_setup setup_start setup_end
lassign [worst_path min $boundary] boundary_hold hold_start hold_end
report_checks -path_delay max -through $boundary -group_path_count 10 -digits 1 > $output/boundary_setup.rpt
report_checks -path_delay min -through $boundary -group_path_count 10 -digits 1 > $output/boundary_hold.rpt

puts "across a bank boundary: setup $boundary_setup ps ($setup_start to $setup_end)"
puts "across a bank boundary: hold $boundary_hold ps ($hold_start to $hold_end)"
set figures "setup $setup ps, hold $hold ps (limit 0)"
if {$setup < 0 || $hold < 0} { fail $figures }
puts "FLAT TIMING $mode $corner PASS: $figures"
