# AFTER GLOBAL PLACEMENT
# The port buffering of the flow leaves out nets from port to port, so the
# feedthrough gets its buffers here: one just inside the SRAM column for
# ft_in and one at the inner edge for ft_out, on the height of the bit.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_face [[$block getCoreArea] xMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    if {[[$inst getBBox] xMin] == [[$block getCoreArea] xMin]} {
        set column_face [expr {max($column_face, [[$inst getBBox] xMax])}]
    }
}
set in_x [expr {($column_face + round(3.0 * $dbu)) / double($dbu)}]
set out_x [expr {([[$block getCoreArea] xMax] - round(2.0 * $dbu)) / double($dbu)}]

set buffered 0
foreach bterm [$block getBTerms] {
    if {![string match {ft_in\[*} [$bterm getName]]} continue
    set net [$bterm getNet]
    set y [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2.0 / $dbu}]
    set bit [string range [$bterm getName] 6 end-1]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -location [list $in_x $y] \
        -buffer_name ft_in_buffer_$bit -net_name ft_$bit
    set out_pin [[$block findBTerm "ft_out\[$bit\]"] getNet]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$out_pin getName] -location [list $out_x $y] \
        -buffer_name ft_out_buffer_$bit -net_name ft_out_$bit
    incr buffered
}
puts "feedthrough: $buffered bits buffered at both edges"

source $::env(PROJECT_ROOT)/flow/common/post_global_place.tcl
