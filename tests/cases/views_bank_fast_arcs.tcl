# expect: VIEW BOUNDARY scu_bank SS FAIL
# The bank's slow view with every cell_rise and cell_fall delay 10% short, a
# view that reads the bank's outputs early
lassign $argv source target
set input [open $source]
set output [open $target w]
set in_delay 0
while {[gets $input line] >= 0} {
    if {[regexp {^\s*cell_(rise|fall)\s*\(} $line]} { set in_delay 1 }
    if {$in_delay && [regexp {values|^\s*"} $line]} {
        set scaled {}
        foreach {- before number} [regexp -all -inline {([^0-9.-]*)(-?[0-9.]+(?:e-?[0-9]+)?)} $line] {
            append scaled $before [format %.3f [expr {$number * 0.9}]]
        }
        regexp {[^0-9.]*$} $line tail
        set line $scaled$tail
    }
    if {$in_delay && [string match *\}* $line]} { set in_delay 0 }
    puts $output $line
}
close $input
close $output
