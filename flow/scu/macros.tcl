# BANK PLACEMENT
# Four banks in a 2x2 arrangement around the spine. The west banks stand as
# designed; the east banks are mirrored about the y axis, so every inner
# edge faces the spine. Each bank's origin is on the common grid of the M4
# and M6 tracks (0.192 um), so its pins land on the top's tracks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set bank_master [[ord::get_db] findMaster scu_bank]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set margin $::env(BANK_EDGE_MARGIN)
set track_step 0.192

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}

set south_y [snap_up [expr {[$core yMin] / double($dbu) + 0.5}] $track_step]
set north_y [snap_up [expr {$south_y + $bank_height + $::env(BANK_CHANNEL)}] $track_step]
set east_x [expr {$die_right - $margin - $bank_width}]
foreach {name x y orientation} [list \
    u_bank0 $margin $north_y R0 \
    u_bank1 $east_x $north_y MY \
    u_bank2 $margin $south_y R0 \
    u_bank3 $east_x $south_y MY] {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
}
puts "macros: banks at y $south_y and $north_y, channel [expr {$north_y - $south_y - $bank_height}] um"

# DRAIN SRAMS
# The nine SRAMs of the drain stand at the north end of the spine, under the
# L2 write pins. Eight form two columns of back-to-back pairs, two pairs
# high, so each pin edge faces a channel of logic. The ninth stands below,
# in the middle of the spine.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} { lappend srams [$inst getName] }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 9} {
    error "expected 9 SRAMs in the drain, found [llength $srams]"
}
set sram_master [[$block findInst [lindex $srams 0]] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc snap {value origin step} {
    expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

# The SRAM pins lie on the M4 tracks only if the lower edge does too, which
# with the rows leaves a grid of 2.16 um from the die origin, as in the bank.
set sram_grid 2.16
set sram_pitch [expr {ceil($sram_height / $sram_grid - 1e-6) * $sram_grid}]
set spine_left [expr {$margin + $bank_width}]
set spine_width [expr {$east_x - $spine_left}]
set gap [expr {($spine_width - 4 * $sram_width) / 3}]
# A strip of 10.8 um stays free between the stack and the north edge for the
# L2 write registers. With the stack against the edge, the L2 write pins
# above the SRAMs had to jog sideways on M6, the only free horizontal layer
# over an SRAM, and global routing overflowed there by 261 tracks.
set l2_strip [expr {5 * $sram_grid}]
set top_y [snap [expr {$core_top - $l2_strip - $sram_height}] 0 $sram_grid]
# The two pairs of a column stand 4.32 um apart. Over an SRAM only M6 runs
# across, and under each M8 strap the SRAM grid's stacks block it, so the
# group and victim buses of the north banks overflowed there by 13 tracks
# with the pairs abutting. The gap is a channel with every layer free.
set pair_step [expr {$sram_pitch + 2 * $sram_grid}]
set index 0
foreach column {0 1} {
    set pair_x [snap [expr {$spine_left + $gap + $column * (2 * $sram_width + $gap)}] $core_left 0.054]
    foreach y [list $top_y [expr {$top_y - $pair_step}]] {
        place_macro -macro_name [lindex $srams $index] -location [list $pair_x $y] -orientation R0 -exact
        place_macro -macro_name [lindex $srams [expr {$index + 1}]] -location [list [expr {$pair_x + $sram_width}] $y] -orientation MY -exact
        incr index 2
    }
}
set last_x [snap [expr {$spine_left + ($spine_width - $sram_width) / 2}] $core_left 0.054]
# It stands 10.8 um below the stack, because 2.16 um left the channel
# between the two columns no way out to the south and global routing
# overflowed at its mouth.
place_macro -macro_name [lindex $srams 8] -location [list $last_x [expr {$top_y - $pair_step - $sram_pitch - 5 * $sram_grid}]] -orientation MY -exact
foreach name $srams {
    [$block findInst $name] setPlacementStatus FIRM
    set_macro_halo -macro_name $name -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
}

# SRAM PIN EDGES
# As in the bank, a soft blockage of 4 um beyond the end caps in front of
# each pin edge keeps the placed logic out and leaves the room to repair.
# Global routing overflowed at these edges without it.
set end_cap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set keep_gap [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu) + [$end_cap getWidth]}]
set strip [expr {round(4.0 * $dbu)}]
foreach name $srams {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set x0 [expr {[$box xMax] + $keep_gap}]
        set x1 [expr {$x0 + $strip}]
    } else {
        set x1 [expr {[$box xMin] - $keep_gap}]
        set x0 [expr {$x1 - $strip}]
    }
    set keep_out [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
    $keep_out setSoft
}
foreach name {u_bank0 u_bank1 u_bank2 u_bank3} {
    set_macro_halo -macro_name $name -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
}

# WEST CHANNEL
# The placer put about 1,200 cells into the channel between the west banks,
# the intake's and the grouper's among them, whose nets leave by the
# channel's mouth, and global routing overflowed there. A soft blockage
# keeps the channel for the buffers of its own ports and of repair.
set south_bank [[$block findInst u_bank2] getBBox]
set north_bank [[$block findInst u_bank0] getBBox]
set channel [odb::dbBlockage_create $block [$core xMin] [$south_bank yMax] [$south_bank xMax] [$north_bank yMin]]
$channel setSoft
