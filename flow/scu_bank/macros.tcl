# SRAM PLACEMENT
# Eight SRAMs, in the west design of the bank. Four stand in a column on the
# outer (west) edge and face the logic (MY puts their pins on the east side).
# Two pairs stand upright on the north and south edges, back to back, so one
# pin edge faces the logic toward the column and the other the logic toward
# the inner edge. The feedthrough crosses the column on M6 between the pairs.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set site_width 0.054

# The pins of an SRAM in R0 or MY lie on M4 tracks (0.048 um from the die
# origin) only if its lower edge does too. With rows of 0.27 um on the same
# origin that leaves a grid of 2.16 um for the lower edges.
set sram_grid 2.16

proc snap {value origin step} {
    expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        lappend srams [$inst getName]
    }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 8} {
    error "expected 8 SRAMs in the bank, found [llength $srams]"
}
set master [[$block findInst [lindex $srams 0]] getMaster]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]

# Outer column, centred in the core height, SRAMs 2 to 5 from the top, on
# the grid with a gap of 0.08 um between them
set column_pitch [expr {ceil($sram_height / $sram_grid - 1e-6) * $sram_grid}]
set column_bottom [snap [expr {($core_bottom + $core_top) / 2 - 2 * $column_pitch}] 0 $sram_grid]
for {set slot 0} {$slot < 4} {incr slot} {
    set name [lindex $srams [expr {2 + $slot}]]
    set y [expr {$column_bottom + (3 - $slot) * $column_pitch}]
    place_macro -macro_name $name -location [list $core_left $y] -orientation MY -exact
}

# Edge pairs. The pair sits where the channel in front of each pin edge has
# the same width: the channel to the column and the one to the inner edge.
set column_face [expr {$core_left + $sram_width}]
set pair_left [snap [expr {($column_face + $core_right - 2 * $sram_width) / 2}] $core_left $site_width]
set north_y [snap [expr {$core_top - $sram_height}] 0 $sram_grid]
set south_y [expr {[snap $core_bottom 0 $sram_grid] + $sram_grid}]
foreach {name x y orientation} [list \
    [lindex $srams 0] $pair_left $north_y R0 \
    [lindex $srams 1] [expr {$pair_left + $sram_width}] $north_y MY \
    [lindex $srams 6] $pair_left $south_y R0 \
    [lindex $srams 7] [expr {$pair_left + $sram_width}] $south_y MY] {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

foreach name $srams {
    [$block findInst $name] setPlacementStatus FIRM
}

# KEEP-OUTS
# The row halo of the tap step keeps cells 1.08 um off the macros. A soft
# blockage of 4 um beyond the end caps in front of each pin edge keeps the
# placed logic out but lets repair put buffers there, so the hold buffers of
# the SRAM inputs (about five each) find room next to the pins.
set end_cap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set gap [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu) + [$end_cap getWidth]}]
set strip [expr {round(4.0 * $dbu)}]
foreach name $srams {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set_macro_halo -macro_name $name -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
    if {[$inst getOrient] eq "MY"} {
        set x0 [expr {[$box xMax] + $gap}]
        set x1 [expr {min($x0 + $strip, [$core xMax])}]
    } else {
        set x1 [expr {[$box xMin] - $gap}]
        set x0 [expr {max($x1 - $strip, [$core xMin])}]
    }
    set keep_out [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
    $keep_out setSoft
}
