set check_name SPARES
source [file join [file dirname [info script]] read_layout.tcl]

set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}
proc pass {message} {
    puts "pass $message"
}
proc location_um {inst} {
    set box [$inst getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Every register within 1.2 grid pitches of a cluster, the pitch being the
# level's flow setting
set config flow/$level/config.mk
if {![file readable $config]} {
    puts "SPARES FAIL $level: no flow settings at $config"
    exit 1
}
set handle [open $config]
set settings [read $handle]
close $handle
if {![regexp -line {^export SPARE_PITCH\s*=\s*([0-9.]+)} $settings -> pitch]} {
    puts "SPARES FAIL $level: SPARE_PITCH is missing from $config"
    exit 1
}
set reach_um [expr {1.2 * $pitch}]
set share_bounds {1.0 2.0}
set used_allowed [expr {[info exists ::env(SPARE_USED_ALLOWED)] && $::env(SPARE_USED_ALLOWED)}]
set mix {
    inv_0 INVx2_ASAP7_75t_R inv_1 INVx2_ASAP7_75t_R buf_0 BUFx4_ASAP7_75t_R buf_1 BUFx4_ASAP7_75t_R
    nand2 NAND2xp5_ASAP7_75t_R nor2 NOR2xp33_ASAP7_75t_R and2 AND2x2_ASAP7_75t_R or2 OR2x2_ASAP7_75t_R
    aoi22 AOI22xp5_ASAP7_75t_R oai22 OAI22xp5_ASAP7_75t_R xor2 XOR2xp5_ASAP7_75t_R
    flop SDFHx1_ASAP7_75t_R tie TIELOx1_ASAP7_75t_R
}

# CLUSTERS BY NAME
set clusters [dict create]
set spare_area 0.0
set cell_area 0.0
set spare_count 0
set cell_count 0
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[string match BLOCK* $type] || $type in {CORE_SPACER CORE_WELLTAP}} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[regexp {^spare_([0-9]+)_(.+)$} [$inst getName] -> index kind]} {
        dict set clusters $index $kind $inst
        set spare_area [expr {$spare_area + $area}]
        incr spare_count
    } elseif {[regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
        lappend registers $inst
    }
}
if {[dict size $clusters] == 0} {
    puts "SPARES FAIL $level: no spare cell in the layout"
    exit 1
}

# MIX AND CONNECTIONS
# An unused spare has every input on its cluster's tie net, which only the
# tie cell drives, and no net on its output. The flop keeps its clock, scan
# enable and chain, with D on the tie net.
proc net_name {iterm} {
    set net [$iterm getNet]
    expr {$net eq "NULL" ? "" : [$net getName]}
}

set used {}
set faults 0
dict for {index cells} $clusters {
    foreach {kind master_name} $mix {
        if {![dict exists $cells $kind]} {
            fail "cluster $index has no $kind"
            incr faults
            continue
        }
        set inst [dict get $cells $kind]
        # Repair may size the flop, which is not don't-touch
        set expected [expr {$kind eq "flop" ? {SDFHx[1-4]_ASAP7_75t_[RL]} : $master_name}]
        if {![string match $expected [[$inst getMaster] getName]]} {
            fail "[$inst getName] is [[$inst getMaster] getName], not $master_name"
            incr faults
        }
    }
    if {![dict exists $cells tie]} continue
    set tie_net [[[dict get $cells tie] findITerm L] getNet]
    if {$tie_net eq "NULL" || [$tie_net getName] ne "spare_${index}_low"} {
        fail "cluster $index: its tie cell does not drive spare_${index}_low"
        incr faults
        continue
    }
    dict for {kind inst} $cells {
        if {$kind eq "tie"} continue
        set changed {}
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal]} {
                switch $pin {
                    CLK - SE - SI {
                        if {[net_name $iterm] eq "" || [$iterm getNet] eq $tie_net} {
                            lappend changed "$pin off its tree or chain"
                        }
                    }
                    default {
                        if {[$iterm getNet] ne $tie_net} { lappend changed "$pin not tied" }
                    }
                }
            } elseif {[$iterm isOutputSignal] && $kind ne "flop" && [net_name $iterm] ne ""} {
                lappend changed "$pin drives [net_name $iterm]"
            }
        }
        if {[llength $changed]} {
            lappend used [$inst getName]
            if {!$used_allowed} {
                fail "[$inst getName]: [join $changed {, }]"
                incr faults
            }
        }
    }
    foreach iterm [$tie_net getITerms] {
        if {![string match "spare_${index}_*" [[$iterm getInst] getName]]} {
            fail "spare_${index}_low also reaches [[$iterm getInst] getName]"
            incr faults
        }
    }
}
if {$faults == 0} {
    pass "mix and connections: [dict size $clusters] clusters of [expr {[llength $mix] / 2}] cells"
}

# SHARES
set area_share [expr {100.0 * $spare_area / $cell_area}]
set cell_share [expr {100.0 * $spare_count / $cell_count}]
lassign $share_bounds low high
if {$area_share < $low || $area_share > $high} {
    fail [format "spare area %.2f%% of the standard-cell area, outside %.1f%% to %.1f%%" $area_share $low $high]
} else {
    pass [format "shares: %d of %d cells (%.2f%%), %.1f of %.1f um2 (%.2f%%)" \
        $spare_count $cell_count $cell_share $spare_area $cell_area $area_share]
}

# REACH
# Distance from each register to the nearest cluster's tie cell
set ties {}
dict for {index cells} $clusters {
    if {[dict exists $cells tie]} { lappend ties [location_um [dict get $cells tie]] }
}
set farthest 0.0
set farthest_name ""
foreach inst $registers {
    lassign [location_um $inst] x y
    set nearest 1e9
    foreach point $ties {
        lassign $point tie_x tie_y
        set nearest [expr {min($nearest, hypot($x - $tie_x, $y - $tie_y))}]
    }
    if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_name [$inst getName]
    }
}
if {$farthest > $reach_um} {
    fail [format "register %s is %.1f um from the nearest cluster, bound %.1f um" $farthest_name $farthest $reach_um]
} else {
    pass [format "reach: %d registers within %.1f um of a cluster (bound %.1f um, farthest %s)" \
        [llength $registers] $farthest $reach_um $farthest_name]
}

puts "used spares: [llength $used]"
foreach name [lsort -dictionary $used] { puts "  $name" }
if {$failures > 0} {
    puts "SPARES FAIL $level: $failures failed"
    exit 1
}
puts [format "SPARES PASS %s: %d clusters, %.2f%% of the cell area, every register within %.1f um, %d used" \
    $level [dict size $clusters] $area_share $farthest [llength $used]]
exit 0
