# expect: RC CORRELATION scu_bank FAIL: route stage's estimate: capacitance
lassign $argv source target
set input [open $source]
set output [open $target w]

# Every capacitance of the extraction 25% higher
set in_caps 0
while {[gets $input line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
        lset line end [expr {[lindex $line end] * 1.25}]
        set line [join $line]
        set in_caps 0
    } elseif {[string match {\*CAP*} $line]} {
        set in_caps 1
    } elseif {[string match {\**} $line]} {
        set in_caps 0
    } elseif {$in_caps && [llength $line] >= 3} {
        lset line end [expr {[lindex $line end] * 1.25}]
        set line [join $line]
    }
    puts $output $line
}
close $input
close $output
