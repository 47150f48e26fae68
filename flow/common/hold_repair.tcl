# HOLD REPAIR
# Setup is repaired without the delay cells, which setup repair took as
# buffers on long nets. They are freed for hold repair alone, which puts
# cells only on the ends that miss the hold margin. The layout tool's own
# option for that stands in REPAIR_TOOL_SETTINGS.
set ::hold_repair_options {}
if {[info exists ::env(REPAIR_TOOL_SETTINGS)]} {
    source $::env(REPAIR_TOOL_SETTINGS)
}

proc repair_hold {} {
    set barred [lsearch -all -inline -glob $::env(DONT_USE_CELLS) HB?*]
    set delay_cells {}
    foreach cell [get_lib_cells */HB*] {
        set name [get_name $cell]
        if {$name ni $barred} { lappend delay_cells $name }
    }
    set delay_cells [lsort -unique $delay_cells]
    unset_dont_use $delay_cells
    repair_timing_helper -hold {*}$::hold_repair_options
    set_dont_use $delay_cells
}

proc count_delay_cells {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match HB* [[$inst getMaster] getName]]} { incr count }
    }
    return $count
}
