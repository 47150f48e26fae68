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

set spine_left [expr {$margin + $bank_width}]
set spine_width [expr {$east_x - $spine_left}]
set gap [expr {($spine_width - 4 * $sram_width) / 3}]
set top_y [snap [expr {$core_top - $sram_height}] $core_bottom 0.27]
set index 0
foreach column {0 1} {
    set pair_x [snap [expr {$spine_left + $gap + $column * (2 * $sram_width + $gap)}] $core_left 0.054]
    foreach y [list $top_y [expr {$top_y - $sram_height}]] {
        place_macro -macro_name [lindex $srams $index] -location [list $pair_x $y] -orientation R0 -exact
        place_macro -macro_name [lindex $srams [expr {$index + 1}]] -location [list [expr {$pair_x + $sram_width}] $y] -orientation MY -exact
        incr index 2
    }
}
set last_x [snap [expr {$spine_left + ($spine_width - $sram_width) / 2}] $core_left 0.054]
place_macro -macro_name [lindex $srams 8] -location [list $last_x [expr {$top_y - 2 * $sram_height - 2.16}]] -orientation MY -exact
foreach name $srams {
    [$block findInst $name] setPlacementStatus FIRM
    set_macro_halo -macro_name $name -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
}
foreach name {u_bank0 u_bank1 u_bank2 u_bank3} {
    set_macro_halo -macro_name $name -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
}
