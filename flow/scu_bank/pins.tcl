# PIN PLACEMENT
# Placed after the power grid, so the feedthrough can take the M6 tracks that
# the straps leave free. Inner edge: east in this west design of the bank.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]

source $::env(PROJECT_ROOT)/flow/common/pin_tracks.tcl

# SRAM ROWS
# The eight SRAMs by name, and the height of each; SRAM s stores bytes
# 8s to 8s+7 of the half-line.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} { lappend srams $inst }
}
set srams [lmap name [lsort -dictionary [lmap inst $srams {$inst getName}]] {$block findInst $name}]
set centre [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]
set band_low $die_bottom
set band_high $die_top
set sram_order {}
foreach inst $srams {
    set box [$inst getBBox]
    lappend sram_order [list [lsearch $srams $inst] [expr {([$box yMin] + [$box yMax]) / 2}]]
    # The feedthrough band lies between the SRAMs on the north and south edges
    if {[$box xMin] > $centre - 20 * $dbu} {
        if {[$box yMax] < ([$die yMin] + [$die yMax]) / 2} {
            set band_low [expr {max($band_low, [$box yMax] / double($dbu) + 0.5)}]
        } else {
            set band_high [expr {min($band_high, [$box yMin] / double($dbu) - 0.5)}]
        }
    }
}
set sram_order [lsort -integer -decreasing -index 1 $sram_order]

# FEEDTHROUGH
# ft_in[i] on the outer edge and ft_out[i] on the inner edge share one M6
# track, so each bit runs straight across the bank and over the SRAM column.
set ft_tracks [lsort -real -decreasing [free_tracks M6 $band_low $band_high]]
set ft_width [llength [get_ports ft_in*]]
if {$ft_width > [llength $ft_tracks]} {
    error "pins: $ft_width feedthrough bits, [llength $ft_tracks] free M6 tracks between the SRAM pairs"
}
for {set bit 0} {$bit < $ft_width} {incr bit} {
    set y [lindex $ft_tracks [expr {int(($bit + 0.5) * [llength $ft_tracks] / $ft_width)}]]
    place_pin -pin_name "ft_in\[$bit\]" -layer M6 -location [list $die_left $y] -force_to_die_boundary
    place_pin -pin_name "ft_out\[$bit\]" -layer M6 -location [list $die_right $y] -force_to_die_boundary
}

# GROUP AND VICTIM DATA
# On M4 along the inner edge, in slices that follow the heights of the SRAMs
# they are written to and read from.
set data_pins {}
foreach entry $sram_order {
    set slice [lindex $entry 0]
    lappend data_pins {*}[bus grp_data [expr {64 * $slice}] [expr {64 * $slice + 63}]]
    lappend data_pins {*}[bus grp_mask [expr {8 * $slice}] [expr {8 * $slice + 7}]]
    lappend data_pins {*}[bus vic_data [expr {64 * $slice}] [expr {64 * $slice + 63}]]
    lappend data_pins {*}[bus vic_mask [expr {8 * $slice}] [expr {8 * $slice + 7}]]
}
spread_pins $data_pins [free_tracks M4 [expr {$die_bottom + 1}] [expr {$die_top - 1}]] M4 $die_right

# CONTROL
# On M6 along the inner edge, above and below the feedthrough. The group
# control and the counters' pulses go north, the victim control, clock,
# reset and scan south.
set north_pins [concat grp_valid grp_ready grp_half [bus grp_tag 0 30] flush_req bank_empty evt_hit evt_miss evt_evict]
set south_pins [concat vic_req vic_req_multi vic_grant vic_valid [bus vic_addr 0 31] clk_core rst_core_n \
    scan_en test_mode [bus scan_in 0 7] [bus scan_out 0 7]]
spread_pins $north_pins [free_tracks M6 [expr {$band_high + 1}] [expr {$die_top - 1}]] M6 $die_right
spread_pins $south_pins [free_tracks M6 [expr {$die_bottom + 1}] [expr {$band_low - 1}]] M6 $die_right
