# ARGUMENTS
# key=value words: top, files (RTL file list), netlist, technology (the
# generated technology.mk), work, clocks, reference_tool, checker, template,
# and optionally remove_ports, constants (PORT:VALUE), parameters, blackboxes, budget, threads, attempts
array set option {remove_ports "" constants "" parameters "" blackboxes "" budget 1200 threads 4 attempts 10}
foreach word $argv {
    set split [string first = $word]
    set option([string range $word 0 [expr {$split - 1}]]) [string range $word [expr {$split + 1}] end]
}
foreach key {top files netlist technology work clocks reference_tool checker template} {
    if {![info exists option($key)]} { error "prove.tcl: $key= is missing" }
}
proc words {value} { lsearch -all -inline -not [split $value ,] {} }

set sources {}
set handle [open $option(files)]
foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match #* $line] || [string match //* $line]} continue
    lappend sources [file normalize $line]
}
close $handle
set technology [dict create]
set handle [open $option(technology)]
foreach line [split [read $handle] \n] {
    if {[regexp {^(\w+)\s*:=\s*(.*?)\s*$} $line -> name value]} { dict set technology $name $value }
}
close $handle
set libraries [lmap lib [concat [dict get $technology TECH_LIBS_SLOW] [dict get $technology TECH_SRAM_LIB]] {
    file normalize $lib
}]
set netlist [file normalize $option(netlist)]
set template [file normalize $option(template)]

# WORKING FOLDER
# The checker refuses paths through a link and inputs in its own folder, so
# it runs in the physical folder with its inputs one level below.
file delete -force $option(work)
file mkdir $option(work)/in
cd $option(work)
set work [pwd]

# REFERENCE
set command [list {*}$option(reference_tool) ref --top $option(top) -o in/reference.v --findings in/findings.txt]
foreach lib $libraries { lappend command --lib $lib }
foreach port [words $option(remove_ports)] { lappend command --remove-port $port }
foreach assignment [words $option(parameters)] { lappend command -G $assignment }
foreach module [words $option(blackboxes)] { lappend command --blackbox $module }
if {[catch {exec {*}$command {*}$sources > reference.log 2>@1} message]} {
    puts [exec tail -20 reference.log]
    error "prove.tcl: the reference was not written"
}
set findings [open in/findings.txt]
foreach line [split [read $findings] \n] {
    if {[lindex $line 0] in {x z undriven full_case parallel_case latch init stop}} { puts "reference finding: $line" }
}
close $findings

# NETLIST
# Ports that the RTL leaves out or ties low become plain wires
set handle [open $netlist]
set text [read $handle]
close $handle
foreach port [words $option(remove_ports)] {
    if {![regsub "\\n\\s*$port,\\n" $text "\n" text] && ![regsub ",\\s*\\n\\s*$port\\);" $text ");" text]} {
        error "prove.tcl: port $port not in the header of $netlist"
    }
    if {![regsub "\\n\\s*output\\s+(\\\[\[^\]\]+\\\]\\s+)?$port;" $text "\n wire \\1$port;" text]} {
        error "prove.tcl: no output declaration of $port in $netlist"
    }
}
set handle [open in/netlist.v w]
puts -nonewline $handle $text
close $handle

# JOB
set handle [open $template]
set job [read $handle]
close $handle
set quoted [lmap lib $libraries { string cat ' $lib ' }]
set constants [lmap pair [words $option(constants)] { string map {: ": "} $pair }]
set job [string map [list \
    @TOP@ $option(top) \
    @LIBERTY@ [join $quoted {, }] \
    @CLOCKS@ [join [lmap clock [words $option(clocks)] { string cat ' $clock ' }] {, }] \
    @CONSTANTS@ [join $constants {, }] \
    @BUDGET@ $option(budget) \
    @THREADS@ $option(threads)] $job]

# Several clocks: the control rule is off, so glitches and crossings are
# left to the crossing check of sign-off
if {[llength [words $option(clocks)]] > 1} {
    append job "control_rule: off\n"
}
set handle [open job.yaml w]
puts -nonewline $handle $job
close $handle

# PROOF
# The checker's search for a relation between the registers is not the
# same from run to run: on one edited top the same job gave EQUIVALENT in
# some runs and INCONCLUSIVE ("no relation between the registers was
# found") in others. An EQUIVALENT verdict rests on a certificate that the
# checker's Lean judge accepts, so a job that ends with no answer (exit 2)
# is run again, up to the given number of attempts. Any other failure ends
# the proof at once.
for {set attempt 1} {$attempt <= $option(attempts)} {incr attempt} {
    set status [catch {exec {*}$option(checker) --config job.yaml > checker.log 2>@1} message options]
    set code 0
    if {$status} {
        set code 1
        if {[lindex [dict get $options -errorcode] 0] eq "CHILDSTATUS"} {
            set code [lindex [dict get $options -errorcode] 2]
        }
    }
    set verdict [lsearch -inline -regexp [split [exec cat checker.log] \n] {Verdict:}]
    puts "equivalence of $option(top), attempt $attempt: [string range $verdict [string first Verdict: $verdict] end]"
    file copy -force checker.log checker_$attempt.log
    if {$code != 2} break
}
puts "log: $work/checker.log"
if {$code != 0} {
    puts [exec tail -30 checker.log]
    puts "EQUIVALENCE FAIL (exit $code)"
    exit 1
}
puts "EQUIVALENCE PASS"
