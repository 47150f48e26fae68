# AFTER THE CLOCK TREE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set output $::env(TREE_OUTPUT)
file mkdir $output

source $::env(PROJECT_ROOT)/flow/common/scan_reorder.tcl

# UNGATED REGISTER TREE
# Nets reached from the clock ports through buffers alone, without passing a
# clock gate, each with the pin that drives it and the name of the port's net
proc ungated_tree_nets {} {
    set block [ord::get_db_block]
    set tree_nets {}
    set nets {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm ne "NULL"} { lappend nets [list [$bterm getNet] [[$bterm getNet] getName]] }
        }
    }
    while {[llength $nets]} {
        lassign [lindex $nets 0] net root
        set nets [lrange $nets 1 end]
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} { lappend tree_nets [list $net $driver $root] }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                lappend nets [list [[$inst findITerm Y] getNet] $root]
            }
        }
    }
    return $tree_nets
}
set tree_nets [ungated_tree_nets]

# SRAM CLOCKS
# Each SRAM gets a buffer of its own beside its clock pins, as large as the
# largest of the tree, fed from the tree net whose arrival best gives the
# SRAM a clock SRAM_CLOCK_LEAD ahead of the mean of the registers. The write
# and read address paths have over 250 ps of setup slack, and the early
# clock covers most of the 50 ps hold of the SRAM inputs, which would
# otherwise take about five delay cells each.
proc late_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return [expr {($early + $late) / 2}] }
    return ""
}
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set ::clock_tree_built 1
estimate_parasitics -placement
set target [expr {[mean_clock_arrival clk_core slow] - $::env(SRAM_CLOCK_LEAD)}]
set buffer_master ""
set candidates {}
foreach entry $tree_nets {
    lassign $entry net driver root
    set master [[$driver getInst] getMaster]
    if {$buffer_master eq "" || [$master getWidth] > [$buffer_master getWidth]} { set buffer_master $master }
    set arrival [late_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
    if {$arrival ne ""} { lappend candidates [list $net {*}[pin_centre $driver] $arrival $root] }
}
set sram_pins [dict create]
set sram_roots [dict create]
foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name root
    dict lappend sram_pins $inst_name $pin_name
    dict set sram_roots $inst_name $root
}

# Only nets of the SRAM's own clock are taken. Where SRAM_CLOCK_REACH is
# set, in microns, nets driven from further away are passed over too, since
# across the top a far net left 0.6 ns of slew at the SRAM's buffer.
proc choose_net {candidates x y target root {reach ""}} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {$reach eq ""} {
        set reach [expr {[info exists ::env(SRAM_CLOCK_REACH)] ? $::env(SRAM_CLOCK_REACH) : 1e9}]
    }
    set best ""
    foreach limit [list $reach 1e9] {
        foreach candidate $candidates {
            lassign $candidate net net_x net_y arrival net_root
            if {$net_root ne $root} continue
            set length [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]
            if {$length > $limit} continue
            set error [expr {abs($arrival + 0.5 * $length + 25 - $target)}]
            if {$best eq "" || $error < $best_error} {
                set best $net
                set best_error $error
            }
        }
        if {$best ne ""} break
    }
    return $best
}
# Midpoints of the core grid's VSS and VDD strap pairs on M5 that cover y
proc strap_pairs {y} {
    set block [ord::get_db_block]
    foreach name {VSS VDD} {
        set centres($name) {}
        foreach wire [[$block findNet $name] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
                if {[$box yMin] > $y || [$box yMax] < $y || [$box getDY] < [$box getDX]} continue
                lappend centres($name) [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
    set limit [expr {[[ord::get_db_block] getDbUnitsPerMicron] / 2}]
    set pairs {}
    foreach ground $centres(VSS) {
        foreach power $centres(VDD) {
            if {abs($power - $ground) < $limit} { lappend pairs [expr {($power + $ground) / 2}] }
        }
    }
    return [lsort -integer -unique $pairs]
}

proc overlaps_macro {x0 y0 x1 y1 margin} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$x0 < [$box xMax] + $margin && $x1 > [$box xMin] - $margin && $y0 < [$box yMax] + $margin && $y1 > [$box yMin] - $margin} { return 1 }
    }
    return 0
}

set sram_buffers {}
dict for {inst_name pin_names} $sram_pins {
    set sram [$block findInst $inst_name]
    lassign [pin_centre [$sram findITerm [lindex $pin_names 0]]] x y
    set name "clock_sram_[regsub -all {[^A-Za-z0-9]+} [regsub {\.u_sram\.u_macro$} $inst_name {}] _]"
    set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
    set clock_net [odb::dbNet_create $block $name]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect [choose_net $candidates $x $y $target [dict get $sram_roots $inst_name]]
    [$buffer findITerm Y] connect $clock_net
    foreach pin_name $pin_names { [$sram findITerm $pin_name] connect $clock_net }
    lappend sram_buffers [list $buffer [$sram findITerm [lindex $pin_names 0]] $x $y $target [dict get $sram_roots $inst_name]]

    # Just outside the row halo in front of the pin edge
    set box [$sram getBBox]
    set offset [expr {round(2.0 * $dbu)}]
    if {$x > ([$box xMin] + [$box xMax]) / 2} {
        set buffer_x [expr {[$box xMax] + $offset}]
    } else {
        set buffer_x [expr {[$box xMin] - $offset - [$buffer_master getWidth]}]
    }

    # The buffer draws the most current of any cell near the SRAM, and two
    # microns of M1 and M2 rail from it to the next strap left it 3.5 mV
    # off ground in the bank. So it moves over the nearest strap pair that
    # keeps it clear of the halo, within one strap pitch.
    set width [$buffer_master getWidth]
    set height [$buffer_master getHeight]
    set centre [expr {$buffer_x + $width / 2}]
    set best ""
    foreach pair [strap_pairs $y] {
        set left [expr {$pair - $width / 2}]
        if {abs($pair - $centre) > 5.4 * $dbu} continue
        if {[overlaps_macro $left $y [expr {$left + $width}] [expr {$y + $height}] $offset]} continue
        if {$best eq "" || abs($pair - $centre) < abs($best - $centre)} { set best $pair }
    }
    if {$best ne ""} {
        set buffer_x [expr {$best - $width / 2}]
        puts "clock tree: [$buffer getName] over the strap pair at [format %.3f [expr {double($best) / $dbu}]] um"
    }
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
}

# The wire estimate of the choice is rough: one more choice, with the aim
# moved by what the first one missed
estimate_parasitics -placement
foreach entry $sram_buffers {
    lassign $entry buffer sram_pin x y aim root
    set missed [expr {[late_arrival [get_pins [[$sram_pin getInst] getName]/[[$sram_pin getMTerm] getName]]] - $target}]
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [choose_net $candidates $x $y [expr {$aim - $missed}] $root]
}
global_connect
detailed_placement
estimate_parasitics -placement
foreach entry $::sram_clock_pins {
    set pin [get_pins [join [lrange $entry 0 1] /]]
    puts "clock tree: [get_full_name $pin] at [late_arrival $pin] ps, target [format %.1f $target] ps"
}

# LATE LEAVES
# At the top the register tree came out with the L2 write registers, which
# drive output ports, 35 to 45 ps after the mean, where the bank keeps its
# port registers within 30 ps of it. Where LEAF_LATE_LIMIT is set, in ps,
# each leaf buffer of the ungated tree with a register later than that takes
# its clock from an earlier tree net driven within LEAF_REACH microns, chosen
# to bring its registers' mean to the mean of all. Returns the number of
# leaves moved.
proc hang_late_leaves {tree_nets} {
    if {![info exists ::env(LEAF_LATE_LIMIT)]} { return 0 }
    estimate_parasitics -placement
    set mean [mean_clock_arrival clk_core slow]
    set candidates {}
    foreach entry $tree_nets {
        lassign $entry net driver root
        set arrival [late_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
        if {$arrival ne ""} { lappend candidates [list $net {*}[pin_centre $driver] $arrival $root] }
    }
    set moved 0
    set latest 0
    foreach entry $tree_nets {
        lassign $entry net driver root
        set leaf [$driver getInst]
        set arrivals {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
            set arrival [late_arrival [get_pins [[$iterm getInst] getName]/CLK]]
            if {$arrival ne ""} { lappend arrivals $arrival }
        }
        if {[llength $arrivals] == 0} continue
        set latest [expr {max($latest, [tcl::mathfunc::max {*}$arrivals] - $mean)}]
        if {[tcl::mathfunc::max {*}$arrivals] - $mean < $::env(LEAF_LATE_LIMIT)} continue
        set late [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean}]
        set input [$leaf findITerm A]
        set input_arrival [late_arrival [get_pins [$leaf getName]/A]]
        lassign [pin_centre $driver] x y
        set others [lsearch -all -inline -not -index 0 $candidates $net]
        set choice [choose_net $others $x $y [expr {$input_arrival - $late + 25}] $root $::env(LEAF_REACH)]
        if {$choice eq "" || $choice eq [$input getNet]} continue
        $input disconnect
        $input connect $choice
        incr moved
        puts "clock tree: leaf [$leaf getName] [format %.1f $late] ps late, now on [$choice getName]"
    }
    estimate_parasitics -placement
    puts "clock tree: mean [format %.1f $mean] ps, latest register [format %.1f $latest] ps after it, $moved late leaves moved"
    return $moved
}

# IDLE TREE BUFFERS
# A tree buffer whose leaves all moved to other nets drives nothing. It is
# removed, and then any buffer above it that drove only such buffers.
proc remove_idle_tree_buffers {} {
    set block [ord::get_db_block]
    set removed 0
    while 1 {
        set idle {}
        foreach inst [$block getInsts] {
            if {[$inst isDoNotTouch] || ![string match BUF* [[$inst getMaster] getName]]} continue
            set net [[$inst findITerm Y] getNet]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
            if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} { lappend idle $inst }
        }
        if {![llength $idle]} break
        foreach inst $idle {
            set net [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
        }
    }
    puts "clock tree: $removed idle tree buffers removed"
}
hang_late_leaves $tree_nets
remove_idle_tree_buffers
set tree_nets [ungated_tree_nets]

# CONSTRAINTS AGAINST THE TREE
read_sdc $::env(PROJECT_ROOT)/flow/common/tree_constraints.tcl
report_worst_slack -max -digits 1 > $output/before_repair.rpt
report_worst_slack -min -digits 1 >> $output/before_repair.rpt

# REPAIR
source $::env(PROJECT_ROOT)/flow/common/hold_repair.tcl
repair_timing_helper -setup {*}$::hold_repair_options
repair_hold
detailed_placement

# Repair and legalizing move the leaves again, so they are checked once
# more, and hold is repaired behind any that moved
if {[hang_late_leaves $tree_nets] > 0} {
    remove_idle_tree_buffers
    set tree_nets [ungated_tree_nets]
    repair_hold
    detailed_placement
}
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_worst_slack -max -digits 1 > $output/summary.rpt
report_worst_slack -min -digits 1 >> $output/summary.rpt
report_tns -digits 1 >> $output/summary.rpt
report_clock_latency -digits 1 >> $output/summary.rpt
report_clock_skew -digits 1 >> $output/summary.rpt
report_clock_skew -hold -digits 1 >> $output/summary.rpt
report_design_area >> $output/summary.rpt
set handle [open $output/summary.rpt a]
puts $handle "delay cells [count_delay_cells]"
close $handle
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 > $output/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 > $output/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $output/electrical.rpt
