# PIN PLACEMENT
# Placed after the power grid, on tracks that the straps leave free.
source $::env(PROJECT_ROOT)/flow/common/pin_tracks.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

proc box_um {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }
}
lassign [box_um [[$block findInst u_bank2] getBBox]] - - spine_left south_top
lassign [box_um [[$block findInst u_bank0] getBBox]] - north_bottom - -
lassign [box_um [[$block findInst u_bank1] getBBox]] spine_right - - -

# STORE INTAKE INTO THE WEST BANKS
# Each intake bit that feeds a west bank's feedthrough enters on the M6
# track of the bank pin it drives, so the wire is a straight stub.
set placed {}
foreach bank {u_bank0 u_bank2} {
    foreach iterm [[$block findInst $bank] getITerms] {
        if {![string match {ft_in\[*} [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            lassign [box_um [$iterm getBBox]] - y0 - y1
            place_pin -pin_name [$bterm getName] -layer M6 -location [list $die_left [expr {($y0 + $y1) / 2}]] -force_to_die_boundary
            lappend placed [$bterm getName]
        }
    }
}
set intake_bits [llength [get_ports {st_addr* st_data* st_be*}]]
if {[llength $placed] != $intake_bits} {
    error "pins: [llength $placed] of $intake_bits intake bits reach a bank feedthrough pin"
}

# The rest of the intake crosses the west channel to the spine
set channel_low [expr {$south_top + 0.5}]
set channel_high [expr {$north_bottom - 0.5}]
set intake_control [concat st_valid st_ready [bus st_active 0 15]]

# NORTH BANKS' SCAN PORTS
# The north banks' scan ports enter and leave by the channel edge on their
# own side. On the south edge they crossed the die, and in the functional
# mode those were the worst paths of the top.
spread_pins [concat $intake_control [bus scan_in 0 7] [bus scan_out 0 7]] [free_tracks M4 $channel_low $channel_high] M4 $die_left

# REGISTER PORT, FLUSH AND CONFIGURATION CLOCK
# East channel between the east banks
set east_pins [concat cfg_clk rst_cfg_n csr_req csr_we csr_ack [bus csr_addr 0 15] [bus csr_wdata 0 31] \
    [bus csr_rdata 0 31] flush_req flush_ack [bus scan_in 8 15] [bus scan_out 8 15]]
spread_pins $east_pins [free_tracks M4 $channel_low $channel_high] M4 $die_right

# NORTH EDGE
# L2 write on M5 over the spine. The read-return bits take every second M7
# track, so they spread 10 um over the banks' inner edges, where M7 is free.
set spine_low [expr {$spine_left + 1}]
set spine_high [expr {$spine_right - 1}]
set wide_low [expr {$spine_left - 10}]
set wide_high [expr {$spine_right + 10}]
set l2_pins [concat l2w_valid l2w_credit [bus l2w_addr 0 33] [bus l2w_mask 0 63] [bus l2w_data 0 511]]
spread_pins $l2_pins [free_tracks M5 $spine_low $spine_high] M5 $die_top
spread_pins [bus rret_in 0 543] [free_tracks M7 $wide_low $wide_high] M7 $die_top

# SOUTH EDGE
# Read-return output on M7; core clock, core reset and the other test ports on M5
spread_pins [bus rret_out 0 543] [free_tracks M7 $wide_low $wide_high] M7 $die_bottom
set south_pins [concat clk_core rst_core_n scan_en test_mode [bus scan_in 16 39] [bus scan_out 16 39]]
spread_pins $south_pins [free_tracks M5 $spine_low $spine_high] M5 $die_bottom
