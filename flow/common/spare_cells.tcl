# SPARE CELLS
# Clusters on a square grid of SPARE_PITCH um over the core, one in each
# square where rows are free for at least a quarter of it, at the free point
# nearest the square's centre. Inputs are tied low through the cluster's own
# tie cell and outputs are left open. The flop is a scan flop on clk_core
# and scan_en with only D tied, so the tree and the scan stitch take it.
# Every other spare and the tie net are don't-touch, because repair removes
# a buffer that drives nothing and splits a tie cell's loads. The flop is
# not, since a don't-touch flop stops the tree builder.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set step [expr {round(1.0 * $dbu)}]
set core_area [$block getCoreArea]

set spare_mix {
    inv_0 INVx2_ASAP7_75t_R
    inv_1 INVx2_ASAP7_75t_R
    buf_0 BUFx4_ASAP7_75t_R
    buf_1 BUFx4_ASAP7_75t_R
    nand2 NAND2xp5_ASAP7_75t_R
    nor2 NOR2xp33_ASAP7_75t_R
    and2 AND2x2_ASAP7_75t_R
    or2 OR2x2_ASAP7_75t_R
    aoi22 AOI22xp5_ASAP7_75t_R
    oai22 OAI22xp5_ASAP7_75t_R
    xor2 XOR2xp5_ASAP7_75t_R
    flop SDFHx1_ASAP7_75t_R
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]

# FREE POINTS
# A point is free where a row covers it and no blockage does, since the
# soft ones keep room for repair's buffers at the SRAM pins and in the west
# channel. Rows are looked up by their height band. The flow sources this file inside a
# procedure, so what the procedures below share is global.
set ::row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::row_base [$core_area yMin]
set ::rows_by_band [dict create]
foreach row [$block getRows] {
    set band [expr {([[$row getBBox] yMin] - $::row_base) / $::row_height}]
    dict lappend ::rows_by_band $band $row
}
set ::blockages {}
set ::hard_blockages {}
foreach blockage [$block getBlockages] {
    lappend ::blockages [$blockage getBBox]
    if {![$blockage isSoft]} { lappend ::hard_blockages [$blockage getBBox] }
}

proc inside {box x y} {
    expr {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]}
}

proc free_row {x y {blockages ""}} {
    if {$blockages eq ""} { set blockages $::blockages }
    set band [expr {($y - $::row_base) / $::row_height}]
    if {![dict exists $::rows_by_band $band]} { return "" }
    foreach box $blockages {
        if {[inside $box $x $y]} { return "" }
    }
    foreach row [dict get $::rows_by_band $band] {
        if {[inside [$row getBBox] $x $y]} { return $row }
    }
    return ""
}

# Row next to a row, above or else below, that covers x
proc neighbour_row {row x {blockages ""}} {
    set box [$row getBBox]
    foreach y [list [expr {[$box yMax] + 1}] [expr {[$box yMin] - 1}]] {
        set other [free_row $x $y $blockages]
        if {$other ne ""} { return $other }
    }
    return $row
}

# CLUSTERS
set ::clock_net [[$block findBTerm clk_core] getNet]
set ::enable_net [[$block findBTerm scan_en] getNet]
set ::spare_mix $spare_mix
set ::tie_master $tie_master
set ::cluster_points {}

# Cells in two rows from a free point, on the site grid
proc place_cluster {index x row {blockages ""}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set name spare_$index
    set tie [odb::dbInst_create $block $::tie_master ${name}_tie]
    set tie_net [odb::dbNet_create $block ${name}_low]
    [$tie findITerm L] connect $tie_net
    $tie setDoNotTouch 1
    set placed [list $tie]
    foreach {kind master_name} $::spare_mix {
        set inst [odb::dbInst_create $block [$db findMaster $master_name] ${name}_$kind]
        lappend placed $inst
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            switch [[$iterm getMTerm] getName] {
                CLK { $iterm connect $::clock_net }
                SE { $iterm connect $::enable_net }
                SI {}
                default { $iterm connect $tie_net }
            }
        }
        if {$kind eq "flop"} {
            [$inst findITerm QN] connect [odb::dbNet_create $block ${name}_flop_qn]
        } else {
            $inst setDoNotTouch 1
        }
    }
    $tie_net setDoNotTouch 1
    set rows_used [list $row [neighbour_row $row $x $blockages]]
    set half [expr {([llength $placed] + 1) / 2}]
    foreach group [list [lrange $placed 0 $half-1] [lrange $placed $half end]] target $rows_used {
        set site_width [[$target getSite] getWidth]
        set origin_x [[$target getBBox] xMin]
        set left [expr {$origin_x + (($x - $origin_x) / $site_width) * $site_width}]
        foreach inst $group {
            $inst setOrient [$target getOrient]
            $inst setLocation $left [[$target getBBox] yMin]
            $inst setPlacementStatus PLACED
            incr left [[$inst getMaster] getWidth]
        }
    }
    lappend ::cluster_points [list $x [[$row getBBox] yMin]]
}

set index 0
for {set y0 [$core_area yMin]} {$y0 + $pitch / 2 < [$core_area yMax]} {incr y0 $pitch} {
    for {set x0 [$core_area xMin]} {$x0 + $pitch / 2 < [$core_area xMax]} {incr x0 $pitch} {
        set x_end [expr {min($x0 + $pitch, [$core_area xMax])}]
        set y_end [expr {min($y0 + $pitch, [$core_area yMax])}]
        set centre_x [expr {($x0 + $x_end) / 2}]
        set centre_y [expr {($y0 + $y_end) / 2}]

        # Free samples of the square, nearest the centre first
        set samples 0
        set free {}
        for {set y [expr {$y0 + $step / 2}]} {$y < $y_end} {incr y $step} {
            for {set x [expr {$x0 + $step / 2}]} {$x < $x_end} {incr x $step} {
                incr samples
                set row [free_row $x $y]
                if {$row eq ""} continue
                lappend free [list [expr {hypot($x - $centre_x, $y - $centre_y)}] $x $row]
            }
        }
        if {$samples == 0 || [llength $free] < 0.25 * $samples} continue
        lassign [lindex [lsort -real -index 0 $free] 0] distance x row
        place_cluster $index $x $row
        incr index
    }
}
set grid_clusters $index

# REACH
# The grid gives no cluster to a square that is mostly macro, so a register
# in the strip beside a bank's outer edge can lie far from every cluster.
# Each register farther than a pitch from every cluster gets a cluster at
# the row point nearest it outside the hard blockages. The bound of 1.2
# pitches holds for the final layout, and the rest is left for the moves of
# legalization, repair and the tree. A soft blockage does not keep
# registers out (top-42 legalized four into the west channel), so such a
# cluster may stand in one.
set reach $pitch
set registers {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    if {[regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]} { lappend registers $inst }
}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers] {
    set box [$inst getBBox]
    set register_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set register_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest inf
    foreach point $::cluster_points {
        lassign $point x y
        set nearest [expr {min($nearest, hypot($x - $register_x, $y - $register_y))}]
    }
    if {$nearest <= $reach} continue
    set free {}
    for {set y [expr {$register_y - $pitch}]} {$y <= $register_y + $pitch} {incr y $step} {
        for {set x [expr {$register_x - $pitch}]} {$x <= $register_x + $pitch} {incr x $step} {
            set row [free_row $x $y $::hard_blockages]
            if {$row eq ""} continue
            lappend free [list [expr {hypot($x - $register_x, $y - $register_y)}] $x $row]
        }
    }
    if {$free eq ""} continue
    lassign [lindex [lsort -real -index 0 $free] 0] distance x row
    place_cluster $index $x $row $::hard_blockages
    incr index
}
puts "spare cells: $index clusters of [expr {[llength $spare_mix] / 2 + 1}] cells at a pitch of $::env(SPARE_PITCH) um,\
    [expr {$index - $grid_clusters}] of them beside registers out of reach"
