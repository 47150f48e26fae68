# TOP FLOORPLAN
source $::env(PROJECT_ROOT)/flow/common/scan_swap.tcl

# PASS-THROUGH STAGES
# The two read-return register stages sit across the spine, one a third of
# the height from the north edge and one a third from the south edge, so the
# 544 bits cross the die in three equal hops.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set height [expr {[$die yMax] - [$die yMin]}]
set bank_width [[[ord::get_db] findMaster scu_bank] getWidth]
set margin [expr {round($::env(BANK_EDGE_MARGIN) * $dbu)}]
set spine_left [expr {[$die xMin] + $margin + $bank_width}]
set spine_right [expr {[$die xMax] - $margin - $bank_width}]
set band [expr {round(9.0 * $dbu)}]

foreach {stage centre} [list north_q [expr {[$die yMax] - $height / 3}] south_q [expr {[$die yMin] + $height / 3}]] {
    set region [odb::dbRegion_create $block rret_$stage]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {$spine_left + $band}] [expr {$centre - $band}] [expr {$spine_right - $band}] [expr {$centre + $band}]
    set group [odb::dbGroup_create $region rret_$stage]
    set members 0
    foreach inst [$block getInsts] {
        if {[string match "u_passthrough.$stage*" [$inst getName]]} {
            $group addInst $inst
            incr members
        }
    }
    puts "floorplan: $members registers of u_passthrough.$stage in their band"
}
