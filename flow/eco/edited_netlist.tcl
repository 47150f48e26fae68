# EDITED NETLIST
# Cells without a signal pin (fill, decap, taps) stay out of the netlist
proc write_edited_netlist {path} {
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach cell_master [$lib getMasters] {
            set signals 0
            foreach mterm [$cell_master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
            }
            if {!$signals} { lappend physical [$cell_master getName] }
        }
    }
    write_verilog -remove_cells $physical $path
}
