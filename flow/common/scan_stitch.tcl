# SCAN STITCHING
# Chains are cut by clock domain and ordered by location after global
# placement. Each chain runs from its scan_in port through the flops to its
# scan_out port; SDFH has only QN, so a chain inverts at every flop. Within a
# partition the chains are those of its own ports. At the top, chain numbers
# and their domain come from SCAN_TOP_CHAINS, and the banks' chains are
# joined to the top's ports by number.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Net that a port reaches through the buffer placed on it, if any
proc port_inner_net {name} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $name] getNet]
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : ""}
    }] {}]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} { return [$iterm getNet] }
            }
        }
    }
    return $net
}

# Clock port that reaches a flop, through buffers, inverters and clock gates
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Serpentine order: columns 5 um wide, up one column and down the next
proc serpentine {insts} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set keyed {}
    foreach inst $insts {
        lassign [location $inst] x y
        set column [expr {int($x / (5.0 * $dbu))}]
        lappend keyed [list $inst $column [expr {$column % 2 ? -$y : $y}]]
    }
    lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] { lindex $entry 0 }
}

# Has a scan output port driven from a net, through the port's buffer. With
# make_buffer set, a port that placement left without one gets one.
proc drive_output {scan_out net {make_buffer 0}} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $scan_out]

    # The tie that held the scan output low in the netlist goes
    set out_net [$bterm getNet]
    set sink ""
    foreach iterm [$out_net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            set sink [$inst findITerm A]
            set out_net [$sink getNet]
        }
    }
    if {$sink eq "" && !$make_buffer} {
        set sink $bterm
    } elseif {$sink eq ""} {
        set name [regsub -all {[^A-Za-z0-9_]+} $scan_out _]
        set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
        set buffer [odb::dbInst_create $block $master ${name}buffer]
        set port_net [odb::dbNet_create $block ${name}buffered]
        $bterm disconnect
        $bterm connect $port_net
        [$buffer findITerm Y] connect $port_net
        set box [$bterm getBBox]
        $buffer setLocation [expr {max([[$block getCoreArea] xMin], min([[$block getCoreArea] xMax] - [$master getWidth], [$box xMin]))}] \
            [expr {max([[$block getCoreArea] yMin], min([[$block getCoreArea] yMax] - [$master getHeight], [$box yMin]))}]
        $buffer setPlacementStatus PLACED
        set sink [$buffer findITerm A]
    }
    $sink disconnect
    $sink connect $net
    foreach iterm [$out_net getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]] && [llength [$out_net getITerms]] == 1} {
            odb::dbInst_destroy $inst
            break
        }
    }
    if {[llength [$out_net getITerms]] == 0 && [llength [$out_net getBTerms]] == 0} {
        odb::dbNet_destroy $out_net
    }
}

# Joins a chain's flops between two ports
proc stitch {flops scan_in scan_out} {
    # A chain never ends on the first stage of a synchronizer, whose output
    # would reach a port
    set last [expr {[llength $flops] - 1}]
    for {set index $last} {$index > 0} {incr index -1} {
        if {![string match *stage1_q* [[lindex $flops $index] getName]]} break
    }
    if {$index != $last} {
        set moved [lindex $flops $index]
        set flops [linsert [lreplace $flops $index $index] end $moved]
    }

    set previous [port_inner_net $scan_in]
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    drive_output $scan_out $previous 1
}

# FLOPS BY DOMAIN
set domains [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SI] getNet] ne "NULL"} continue
    dict lappend domains [clock_source $inst] $inst
}
if {[dict exists $domains ""]} {
    error "scan stitch: [llength [dict get $domains {}]] flops with no clock port"
}

# CHAINS
# {first chain, count} of each clock port; a partition has one domain
if {[info exists ::env(SCAN_TOP_CHAINS)]} {
    set chains $::env(SCAN_TOP_CHAINS)
} else {
    set chains [list clk_core [list 0 $::env(SCAN_CHAINS)]]
}
dict for {clock flops} $domains {
    if {![dict exists $chains $clock]} {
        error "scan stitch: no chains for clock $clock"
    }
    lassign [dict get $chains $clock] first count
    set ordered [serpentine $flops]
    set total [llength $ordered]
    for {set chain 0} {$chain < $count} {incr chain} {
        set from [expr {$chain * $total / $count}]
        set to [expr {($chain + 1) * $total / $count - 1}]
        set number [expr {$first + $chain}]
        stitch [lrange $ordered $from $to] "scan_in\[$number\]" "scan_out\[$number\]"
        puts "scan stitch: chain $number ($clock) [expr {$to - $from + 1}] flops"
    }
}

# BANK CHAINS AT THE TOP
# Bank b carries top chains 8b to 8b+7 on its own scan ports
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "scu_bank"} continue
    if {![regexp {u_bank([0-3])$} [$inst getName] -> bank]} continue
    for {set chain 0} {$chain < 8} {incr chain} {
        set number [expr {8 * $bank + $chain}]
        set bank_in [$inst findITerm "scan_in\[$chain\]"]
        set bank_out [$inst findITerm "scan_out\[$chain\]"]
        if {[$bank_in getNet] ne [port_inner_net "scan_in\[$number\]"]} {
            $bank_in disconnect
            $bank_in connect [port_inner_net "scan_in\[$number\]"]
        }
        drive_output "scan_out\[$number\]" [$bank_out getNet] 1
    }
}

# NET NAMES
# A tie net shared with other constant inputs can keep the name of the scan
# output port that it held low. Written out, it then reads as that port,
# whose tie fights the chain's end, so such a net is renamed.
foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net ne "NULL" && $net ne [$bterm getNet]} {
        $net rename "[regsub -all {[^A-Za-z0-9_]+} [$bterm getName] _]tie"
    }
}
