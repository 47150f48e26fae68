# SCAN FLOP SWAP
# Every DFFHQNxN becomes SDFHxN of the same flavour, with the same name and
# connections. SE goes to the scan enable port at once; SI stays open until
# the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan swap: port scan_en has no net"
}

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} continue
    set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        error "scan swap: no SDFH$drive in flavour $flavour"
    }

    # Keep the name and the nets, then build the scan flop in its place
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
if {$left > 0} {
    error "scan swap: $left flops have no scan twin"
}
puts "scan swap: $swapped flops now scan flops"
