# Run as: gatesyn tools/synth.tcl top=NAME files=FILE_LIST sdc=FILE technology=FILE
#         output=FOLDER threads=N [parameters=NAME=VALUE,..] [libs=FILE,..]
#         [blackboxes=MODULE,..] [setup_uncertainty=PS]

# ARGUMENTS
array set option {parameters "" libs "" blackboxes "" threads 8 setup_uncertainty ""}
foreach word $argv {
    set split [string first = $word]
    set option([string range $word 0 [expr {$split - 1}]]) [string range $word [expr {$split + 1}] end]
}
foreach key {top files sdc technology output} {
    if {![info exists option($key)]} { error "synth.tcl: $key= is missing" }
}
source $option(technology)
file mkdir $option(output)
set_thread_count $option(threads)

# LIBRARIES
# The slow corner, every flavour, macros last because the first file sets the units
read_liberty $tech_libs_slow
foreach lib [split $option(libs) ,] {
    if {$lib ne ""} { read_liberty $lib }
}
read_liberty $tech_sram_lib
read_lef -tech $tech_lef
read_lef -library [concat $tech_cell_lefs $tech_sram_lef]

# Flops without a scan twin of the same output are barred, so that every
# register can be swapped for SDFH after the floorplan: DFFHQx4 has Q where
# the scan flops have only QN, and no scan flop has an asynchronous control.
set no_scan_twin {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFLQN*_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*}
set_dont_use [concat $tech_dont_use $no_scan_twin]

# SETTINGS
# Registers stay as written and store the value of the source, so that the
# equivalence check and the sign-off rtl check pair them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
set sources {}
set handle [open $option(files)]
foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match #* $line] || [string match //* $line]} continue
    lappend sources $line
}
close $handle
foreach assignment [split $option(parameters) ,] {
    if {$assignment ne ""} { read_rtl -parameter $assignment }
}
# Hardened partitions are read as their timing views
foreach module [split $option(blackboxes) ,] {
    if {$module ne ""} { read_rtl -blackbox $module }
}
read_rtl -top $option(top) $sources
link_design $option(top)
read_sdc -read_dir /opt/signoff $option(sdc)

# The synthesizer stops once its estimate of the layout meets the clock, so
# a wider setup uncertainty keeps the placed stage margin free
if {$option(setup_uncertainty) ne ""} {
    set_clock_uncertainty -setup $option(setup_uncertainty) [all_clocks]
}

# SYNTHESIS
synthesize -effort medium

# REPORTS
set reports $option(output)
report_results > $reports/results.rpt
report_estimate > $reports/estimate.rpt
report_cell_usage -flat > $reports/cells.rpt
report_design_area > $reports/area.rpt
report_checks -path_count 20 -fields {fanout capacitance slew} > $reports/paths.rpt
report_wns > $reports/wns.rpt
report_tns >> $reports/wns.rpt
report_self_check > $reports/self_check.rpt

write_netlist $option(output)/netlist.v
