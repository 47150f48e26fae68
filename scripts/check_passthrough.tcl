set check_name PASSTHROUGH
source [file join [file dirname [info script]] read_layout.tcl]

set width 544
set stages 2
set clock_port clk_core
set failures 0

proc fail {message} {
    global failures
    if {$failures < 20} { puts "FAIL $message" }
    incr failures
}

# CELL ROLES
# Rising-edge flops are the stages. Scan flops are followed through their
# functional D pin only, since scan_en is 0 in operation. Every other cell
# with a clock pin ends the trace.
proc role {master} {
    global roles
    set name [$master getName]
    if {[info exists roles($name)]} { return $roles($name) }
    if {[string match BLOCK* [$master getType]]} {
        set role macro
    } elseif {[regexp {^(DFFH|SDFH)} $name]} {
        set role flop
    } else {
        set role logic
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "CLOCK"} { set role clocked }
        }
    }
    set roles($name) $role
    return $role
}

proc signal_iterms {inst direction} {
    set iterms {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm getIoType] eq $direction} { lappend iterms $iterm }
    }
    return $iterms
}

# CLOCK SOURCE OF A FLOP
# Back from the clock pin through buffers, inverters and clock gates to a
# port, counting inversions
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    set inversions 0
    for {set step 0} {$step < 64} {incr step} {
        if {$net eq "NULL"} { return "unconnected" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inversions]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} { set driver $iterm }
        }
        if {$driver eq "NULL"} { return "undriven" }
        set cell [$driver getInst]
        set clock_pin [$cell findITerm CLK]
        set inputs [signal_iterms $cell INPUT]
        if {$clock_pin ne "NULL"} {
            set net [$clock_pin getNet]
        } elseif {[llength $inputs] == 1} {
            if {[string match INV* [[$cell getMaster] getName]] || [string match CKINV* [[$cell getMaster] getName]]} {
                incr inversions
            }
            set net [[lindex $inputs 0] getNet]
        } else {
            return "logic [$cell getName]"
        }
    }
    return "too deep"
}

proc check_clock {inst} {
    global clock_port checked_clock
    if {[info exists checked_clock([$inst getName])]} return
    set checked_clock([$inst getName]) 1
    set source [clock_source $inst]
    if {[llength $source] != 2 || [lindex $source 0] ne $clock_port || [lindex $source 1] % 2 != 0} {
        fail "[$inst getName] is clocked from $source, not the rising edge of $clock_port"
    }
}

# FORWARD TRACE
# From rret_in[i] through logic and flops to every port, with the number
# of flops passed on the way. Returns {port stages ...} and the flops seen.
proc trace_forward {bit} {
    global block stages
    set bterm [$block findBTerm "rret_in\[$bit\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "rret_in\[$bit\] is missing or unconnected"
        return {}
    }
    set reached {}
    set flops {}
    set queue [list [list [$bterm getNet] 0]]
    array set seen {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue item]
        lassign $item net count
        set key "[$net getName]/$count"
        if {[info exists seen($key)]} continue
        set seen($key) 1
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "OUTPUT"} { lappend reached [$port getName] $count }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            switch [role [$inst getMaster]] {
                macro {
                    fail "rret_in\[$bit\] reaches macro pin [$inst getName]/$pin"
                    continue
                }
                clocked {
                    fail "rret_in\[$bit\] reaches [$inst getName]/$pin ([[$inst getMaster] getName])"
                    continue
                }
                flop {
                    if {$pin eq "SI"} continue
                    if {$pin ne "D"} {
                        fail "rret_in\[$bit\] reaches [$inst getName]/$pin"
                        continue
                    }
                    if {$count >= $stages} {
                        fail "rret_in\[$bit\] passes more than $stages flops at [$inst getName]"
                        continue
                    }
                    lappend flops [$inst getName]
                    set next [expr {$count + 1}]
                }
                default {
                    set next $count
                }
            }
            foreach output [signal_iterms $inst OUTPUT] {
                if {[$output getNet] ne "NULL"} { lappend queue [list [$output getNet] $next] }
            }
        }
    }
    return [list $reached [lsort -unique $flops]]
}

# BACKWARD TRACE
# From rret_out[i] back through logic and the D pins of flops to every
# source, which must be rret_in[i] alone
proc trace_backward {bit} {
    global block stages
    set bterm [$block findBTerm "rret_out\[$bit\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "rret_out\[$bit\] is missing or unconnected"
        return {}
    }
    set sources {}
    set queue [list [list [$bterm getNet] 0]]
    array set seen {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue item]
        lassign $item net count
        set key "[$net getName]/$count"
        if {[info exists seen($key)]} continue
        set seen($key) 1
        set driven 0
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                lappend sources [$port getName] $count
                set driven 1
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "OUTPUT"} continue
            set driven 1
            set inst [$iterm getInst]
            switch [role [$inst getMaster]] {
                macro - clocked {
                    fail "rret_out\[$bit\] is driven from [$inst getName] ([[$inst getMaster] getName])"
                    continue
                }
                flop {
                    if {$count >= $stages} {
                        fail "rret_out\[$bit\] is more than $stages flops from its source at [$inst getName]"
                        continue
                    }
                    set inputs [list [$inst findITerm D]]
                    set next [expr {$count + 1}]
                }
                default {
                    set inputs [signal_iterms $inst INPUT]
                    set next $count
                    if {[llength $inputs] == 0} {
                        fail "rret_out\[$bit\] is driven from [$inst getName] ([[$inst getMaster] getName])"
                    }
                }
            }
            foreach input $inputs {
                if {[$input getNet] eq "NULL"} {
                    fail "[$inst getName]/[[$input getMTerm] getName] is unconnected"
                } else {
                    lappend queue [list [$input getNet] $next]
                }
            }
        }
        if {!$driven} { fail "net [$net getName] behind rret_out\[$bit\] has no driver" }
    }
    return $sources
}

# EVERY BIT
set stage_flops 0
set scan_out_bits 0
for {set bit 0} {$bit < $width} {incr bit} {
    lassign [trace_forward $bit] reached flops
    set ports [dict create]
    foreach {port count} $reached {
        dict lappend ports $port $count
    }
    set own "rret_out\[$bit\]"
    if {![dict exists $ports $own]} {
        fail "rret_in\[$bit\] does not reach $own"
    } elseif {[lsort -unique [dict get $ports $own]] ne $stages} {
        fail "rret_in\[$bit\] reaches $own with a stage count of [join [lsort -unique [dict get $ports $own]] { and }], not $stages"
    }
    # A chain that ends on a stage flop shows it at its scan output, which
    # carries no data in operation
    foreach port [dict keys $ports] {
        if {$port eq $own} continue
        if {[string match scan_out* $port]} {
            incr scan_out_bits
            continue
        }
        fail "rret_in\[$bit\] reaches $port"
    }
    if {[llength $flops] != $stages} {
        fail "rret_in\[$bit\] passes [llength $flops] flops ([join $flops {, }]), not $stages"
    }
    foreach flop $flops {
        check_clock [$block findInst $flop]
        if {[info exists owner($flop)]} {
            fail "$flop carries both rret bit $owner($flop) and bit $bit"
        }
        set owner($flop) $bit
    }
    incr stage_flops [llength $flops]

    foreach {port count} [trace_backward $bit] {
        if {$port ne "rret_in\[$bit\]"} {
            fail "rret_out\[$bit\] depends on $port"
        } elseif {$count != $stages} {
            fail "rret_out\[$bit\] is $count flops from rret_in\[$bit\]"
        }
    }
}

puts "bits traced $width, stage flops $stage_flops, bits also seen at a scan output $scan_out_bits"
if {$failures > 0} {
    puts "PASSTHROUGH FAIL $level: $failures faults on the read-return pass-through, $stages $clock_port stages required on each of $width bits"
    exit 1
}
puts "PASSTHROUGH PASS $level: each of $width bits passes exactly $stages $clock_port flops and reaches only its own rret_out bit"
