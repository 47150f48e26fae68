# AFTER GLOBAL PLACEMENT
# The placer leaves the port buffers of the intake bits far from the die
# edge, although each drives only the feedthrough pin of a west bank on the
# same track. Each goes back between its port and the bank, in the margin
# kept for it; legalization follows in detailed placement.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [[$block getCoreArea] xMin]
set moved 0
foreach bank {u_bank0 u_bank2} {
    set bank_inst [$block findInst $bank]
    set bank_left [[$bank_inst getBBox] xMin]
    foreach iterm [$bank_inst getITerms] {
        if {![string match {ft_in\[*} [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set buffer [$driver getInst]
            set width [[$buffer getMaster] getWidth]
            set pin_y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
            set x [expr {($core_left + $bank_left - $width) / 2}]
            $buffer setLocation $x [expr {$pin_y - round(0.135 * $dbu)}]
            $buffer setPlacementStatus PLACED
            incr moved
        }
    }
}
puts "intake buffers: $moved moved beside the west banks"

source $::env(PROJECT_ROOT)/flow/common/post_global_place.tcl
