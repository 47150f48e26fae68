set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}
proc pass {message} {
    puts "pass $message"
}

# INPUTS
# The placed DEF, the level's flow settings, the generated technology set-up
# and, at the top, the bank's abstract
proc make_variables {path separator} {
    set values [dict create]
    set handle [open $path]
    foreach line [split [read $handle] \n] {
        if {[regexp "^(?:export\\s+)?(\\w+)\\s*$separator\\s*(.*?)\\s*(?:#.*)?\$" $line -> name value]} {
            dict set values $name $value
        }
    }
    close $handle
    return $values
}
set technology [make_variables $::env(CHECK_TECHNOLOGY) :=]
set settings [make_variables $::env(CHECK_CONFIG) =]

read_lef [dict get $technology TECH_LEF]
foreach lef [concat [dict get $technology TECH_CELL_LEFS] [dict get $technology TECH_SRAM_LEF]] {
    read_lef $lef
}
if {[info exists ::env(CHECK_LEFS)]} {
    foreach lef $::env(CHECK_LEFS) { read_lef $lef }
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set level [$block getName]
if {$level ni {scu_bank scu}} {
    fail "design $level is neither scu_bank nor scu"
    exit 1
}
puts "floorplan check of $level in $::env(CHECK_DEF)"

proc um {value} {
    global dbu
    expr {$value / double($dbu)}
}
proc routing_level {name} {
    global tech
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} { return 0 }
    $layer getRoutingLevel
}

# TARGETS
# Signal layers of each level, and the layers of the supply grid. The bank
# reaches its supply on M6, the top carries its grid on M8 and M9.
set signal_top_layer [dict get {scu_bank M6 scu M7} $level]
set supply_layers [dict get {scu_bank {M6} scu {M8 M9}} $level]
set supply_top_layer [lindex $supply_layers end]

# The placed bank stays below the routed 52% by what the clock tree, the hold
# buffers and timing repair add later (about 4 points in the first pass).
set utilization_range {46.0 55.0}
set bank_aspect 1.5
set top_aspect_range {0.9 1.1}
set channel_limit_um 12.0

# Pin edge by port name; the bank is the west design, with its inner edge east
set edge_rules(scu_bank) {
    ft_in* west
    * east
}
set edge_rules(scu) {
    st_* west
    l2w_* north
    rret_in* north
    csr_* east
    cfg_clk east
    rst_cfg_n east
    flush_* east
    rret_out* south
    clk_core south
    rst_core_n south
    {scan_*\[[0-7]\]} west
    {scan_*\[[89]\]} east
    {scan_*\[1[0-5]\]} east
    scan_* south
    test_mode south
}

# Scan chains by number: the bank's own eight, or at the top the banks'
# 0 to 31 through u_bank0 to u_bank3 and the top's seven clk_core chains and
# one cfg_clk chain
if {$level eq "scu_bank"} {
    set chain_count 8
} else {
    set chain_count 40
}
proc chain_domain {chain} {
    global level
    if {$level eq "scu_bank" || $chain < 39} { return clk_core }
    return cfg_clk
}

# SETTINGS
if {![dict exists $settings MAX_ROUTING_LAYER]} {
    fail "settings: MAX_ROUTING_LAYER is not set"
} elseif {[dict get $settings MAX_ROUTING_LAYER] ne $signal_top_layer} {
    fail "settings: MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], the target is $signal_top_layer"
} else {
    pass "settings: MAX_ROUTING_LAYER $signal_top_layer"
}
if {$level eq "scu_bank"} {
    if {![dict exists $settings SCAN_CHAINS] || [dict get $settings SCAN_CHAINS] != 8} {
        fail "settings: SCAN_CHAINS is not 8"
    } else {
        pass "settings: SCAN_CHAINS 8"
    }
}

# OUTLINE AND UTILIZATION
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dy]) / [$die dx]}]
if {$level eq "scu_bank"} {
    if {abs($aspect - $bank_aspect) > 0.02} {
        fail [format "outline: height to width %.3f, the target is %.1f" $aspect $bank_aspect]
    } else {
        pass [format "outline: %.2f x %.2f um, height to width %.3f" [um [$die dx]] [um [$die dy]] $aspect]
    }
} else {
    lassign $top_aspect_range low high
    if {$aspect < $low || $aspect > $high} {
        fail [format "outline: height to width %.3f, outside %.1f to %.1f" $aspect $low $high]
    } else {
        pass [format "outline: %.2f x %.2f um, height to width %.3f" [um [$die dx]] [um [$die dy]] $aspect]
    }
}

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$core_area <= 0} {
    fail "utilization: the design has no rows"
} elseif {$level eq "scu_bank"} {
    set utilization [expr {100.0 * $cell_area / $core_area}]
    lassign $utilization_range low high
    if {$utilization < $low || $utilization > $high} {
        fail [format "utilization: %.1f%%, outside %.0f%% to %.0f%%" $utilization $low $high]
    } else {
        pass [format "utilization: %.1f%% of %.0f um2" $utilization $core_area]
    }
}

# MACROS
# Orientation, and a keep-out on every side of each SRAM that no cell enters
set halo [expr {[dict exists $settings MACRO_PLACE_HALO] ? [dict get $settings MACRO_PLACE_HALO] : ""}]
if {[llength $halo] != 2} {
    fail "settings: MACRO_PLACE_HALO is not an x and y halo"
    set halo {0 0}
}
set halo_x [expr {round([lindex $halo 0] * $dbu)}]
set halo_y [expr {round([lindex $halo 1] * $dbu)}]
set macros {}
set cells {}
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        lappend cells $inst
        continue
    }
    lappend macros $inst
    if {[$master getName] eq "fakeregfile_64x64"} { lappend srams [$inst getName] }
}
set macro_faults 0
foreach inst $macros {
    set name [$inst getName]
    set orient [$inst getOrient]
    if {$orient ni {R0 R180 MX MY}} {
        fail "macro $name: orientation $orient"
        incr macro_faults
    }
    if {![$inst isFixed]} {
        fail "macro $name: not fixed"
        incr macro_faults
    }
}
if {$macro_faults == 0} {
    pass "macros: [llength $macros] fixed, in R0, R180, MX or MY"
}

# A routed DEF keeps neither halos nor placement blockages, so there the
# keep-out is checked by the cells alone
set routed [expr {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED)}]
set keep_out_faults 0
foreach name $srams {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo_x}]
    set y0 [expr {[$box yMin] - $halo_y}]
    set x1 [expr {[$box xMax] + $halo_x}]
    set y1 [expr {[$box yMax] + $halo_y}]

    # The keep-out is a halo or a placement blockage of the instance
    set covered 0
    set halo [$inst getHalo]
    if {$halo ne "NULL" && [$halo xMin] >= $halo_x && [$halo xMax] >= $halo_x
        && [$halo yMin] >= $halo_y && [$halo yMax] >= $halo_y} {
        set covered 1
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage getInstance] ne $inst} continue
        set keep_out [$blockage getBBox]
        if {[$keep_out xMin] <= $x0 && [$keep_out yMin] <= $y0 && [$keep_out xMax] >= $x1 && [$keep_out yMax] >= $y1} {
            set covered 1
        }
    }
    if {!$covered && !$routed} {
        fail "macro $name: no keep-out of [um $halo_x] x [um $halo_y] um"
        incr keep_out_faults
    }
    foreach cell $cells {
        set cell_box [$cell getBBox]
        if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
            fail "macro $name: cell [$cell getName] inside its keep-out"
            incr keep_out_faults
        }
    }
}
if {[llength $srams] == 0} {
    fail "keep-outs: no SRAM found"
} elseif {$keep_out_faults == 0} {
    pass "keep-outs: [llength $srams] SRAMs with [um $halo_x] x [um $halo_y] um free of cells"
}

# PARTITION CHANNELS
# The north and south banks of each side face each other across one channel
if {$level eq "scu"} {
    foreach {north south} {u_bank0 u_bank2 u_bank1 u_bank3} {
        set north_inst [$block findInst $north]
        set south_inst [$block findInst $south]
        if {$north_inst eq "NULL" || $south_inst eq "NULL"} {
            fail "channel: $north or $south is missing"
            continue
        }
        set channel [um [expr {[[$north_inst getBBox] yMin] - [[$south_inst getBBox] yMax]}]]
        if {$channel < 0 || $channel > $channel_limit_um} {
            fail [format "channel: %.2f um between %s and %s" $channel $north $south]
        } else {
            pass [format "channel: %.2f um between %s and %s" $channel $north $south]
        }
    }
}

# PINS
# Edge and layer of every signal pin
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set misplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {SIGNAL CLOCK RESET SCAN}} continue
    set name [$bterm getName]
    set expected ""
    foreach {pattern edge} $edge_rules($level) {
        if {[string match $pattern $name]} {
            set expected $edge
            break
        }
    }
    set edges {}
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
            if {[$box xMin] <= [lindex $die_box 0]} { lappend edges west }
            if {[$box yMin] <= [lindex $die_box 1]} { lappend edges south }
            if {[$box xMax] >= [lindex $die_box 2]} { lappend edges east }
            if {[$box yMax] >= [lindex $die_box 3]} { lappend edges north }
        }
    }
    if {[llength $layers] == 0} {
        fail "pin $name: not placed"
        incr misplaced
        continue
    }
    if {$expected ni $edges} {
        fail "pin $name: on the [join [lsort -unique $edges] {, }] edge, the target is $expected"
        incr misplaced
    }
    foreach layer [lsort -unique $layers] {
        if {[routing_level $layer] > [routing_level $signal_top_layer]} {
            fail "pin $name: on $layer, above $signal_top_layer"
            incr misplaced
        }
    }
}
if {$misplaced == 0} {
    pass "pins: [llength [$block getBTerms]] on their edges and layers"
}

# SUPPLY LAYERS
set supply_seen {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} continue
            lappend supply_seen [[$shape getTechLayer] getName]
        }
    }
}
set supply_seen [lsort -unique $supply_seen]
set supply_ok 1
foreach layer $supply_seen {
    if {[routing_level $layer] > [routing_level $supply_top_layer]} {
        fail "supply: wires on $layer, above $supply_top_layer"
        set supply_ok 0
    }
}
foreach layer $supply_layers {
    if {$layer ni $supply_seen} {
        fail "supply: no wires on $layer"
        set supply_ok 0
    }
}
if {$supply_ok} {
    pass "supply: wires on [join $supply_seen { }]"
}

# SCAN CHAINS
proc is_scan_flop {inst} {
    string match SDF* [[$inst getMaster] getName]
}
proc is_repeater {inst} {
    regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq "NULL"} { return "" }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# Scan inputs and scan outputs that a net reaches through repeaters
proc scan_sinks {net} {
    set sinks {}
    set pending [list $net]
    set seen {}
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || $net in $seen} continue
        lappend seen $net
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out\[*} [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
                lappend sinks $bterm
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [is_scan_flop $inst]} {
                lappend sinks $iterm
            } elseif {[string match {scan_in\[*} $pin] && [[$inst getMaster] isBlock]} {
                lappend sinks $iterm
            } elseif {[is_repeater $inst]} {
                lappend pending [output_net $inst]
            }
        }
    }
    return $sinks
}

array set on_chain {}
set chains_ok 1
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set label "scan chain $chain"
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL"} {
        fail "$label: no port scan_in\[$chain\]"
        set chains_ok 0
        continue
    }
    set net [$scan_in getNet]
    set flops {}
    set domains {}
    set ended 0
    while {!$ended} {
        set sinks [scan_sinks $net]
        if {[llength $sinks] != 1} {
            fail "$label: [llength $sinks] scan loads after [llength $flops] flops"
            set chains_ok 0
            break
        }
        set sink [lindex $sinks 0]
        if {[string match *BTerm* $sink]} {
            if {[$sink getName] ne "scan_out\[$chain\]"} {
                fail "$label: ends at [$sink getName]"
                set chains_ok 0
            }
            set ended 1
            continue
        }
        set inst [$sink getInst]
        set pin [[$sink getMTerm] getName]
        set key [$inst getName]
        if {[[$inst getMaster] isBlock]} { append key /$pin }
        if {[info exists on_chain($key)]} {
            fail "$label: $key is in two chains or a loop"
            set chains_ok 0
            break
        }
        set on_chain($key) $chain
        if {[[$inst getMaster] isBlock]} {
            # A bank's chain continues at its scan output of the same number
            if {[$inst getName] ne "u_bank[expr {$chain / 8}]" || $pin ne "scan_in\[[expr {$chain % 8}]\]"} {
                fail "$label: enters [$inst getName]/$pin"
                set chains_ok 0
            }
            lappend domains [clock_port [$inst findITerm clk_core]]
            set net [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]
        } else {
            lappend flops $inst
            lappend domains [clock_port [$inst findITerm CLK]]
            set net [$inst findITerm QN]
            if {$net eq "NULL"} { set net [$inst findITerm Q] }
            set net [$net getNet]
        }
    }
    if {!$ended} continue

    set domains [lsort -unique $domains]
    if {[llength $domains] == 0} {
        fail "$label: empty"
        set chains_ok 0
    } elseif {$domains ne [list [chain_domain $chain]]} {
        fail "$label: clocked by [join $domains { and }], the target is [chain_domain $chain]"
        set chains_ok 0
    }
    if {[llength $flops] > 0 && [string match *stage1_q* [[lindex $flops end] getName]]} {
        fail "$label: ends on a synchronizer's first stage"
        set chains_ok 0
    }
    puts "  chain $chain: [llength $flops] flops, [join $domains]"
}

set unstitched 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && ![info exists on_chain([$inst getName])]} { incr unstitched }
}
if {$unstitched > 0} {
    fail "scan chains: $unstitched scan flops are on no chain"
    set chains_ok 0
}
if {$chains_ok} {
    pass "scan chains: $chain_count stitched through [array size on_chain] flops and bank ports"
}

# VERDICT
if {$failures > 0} {
    puts "FLOORPLAN FAIL: $failures failed"
    exit 1
}
puts "FLOORPLAN PASS"
exit 0
