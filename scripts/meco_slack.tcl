# Setup slack at the output of each counter event register of the routed
# top, which orders the count-hold gates: the tightest take the nearest spares
foreach lib $::env(MECO_LIBS) { read_liberty $lib }
read_db $::env(MECO_DB)
read_sdc $::env(MECO_SDC)
read_spef $::env(MECO_SPEF)

set found 0
foreach inst [get_cells u_csr_core.*] {
    set name [get_full_name $inst]
    if {![regexp {^u_csr_core\.(accept_q|launch_q|flit_q|stall_q|(hit|miss|evict)_sum_q\[\d\])\$} $name]} continue
    puts [format "SLACK %s %.1f" $name [get_property [get_pins $name/QN] slack_max]]
    incr found
}
if {$found != 13} {
    puts "MECO SLACK FAIL: $found event registers, 13 expected"
    exit 1
}

# Clock arrival at each spare flop, for the choice of the hold bit's flop
foreach inst [get_cells spare_*_flop] {
    set name [get_full_name $inst]
    puts [format "CLOCK %s %.1f" $name [get_property [get_pins $name/CLK] arrival_max_rise]]
}
