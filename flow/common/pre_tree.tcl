# BEFORE THE CLOCK TREE
# The tree is routed on M4 to M6. The platform estimates clock wires at
# 51 mohm/um, M5 has 19, so the builder would otherwise see a slow tree and
# spend buffers on it.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, which is balanced apart
# from the registers and clocks the SRAMs well before them. Their clock pins
# come off the clock here and are hung on the register tree afterwards. The
# banks stay on the tree, which balances them by their insertion delay.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm eq "NULL"} continue
        set net [$bterm getNet]
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$master isBlock] || ![string match fakeregfile* [$master getName]]} continue
            lappend ::sram_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName]]
            $iterm disconnect
        }
    }
}
puts "clock tree: [llength $::sram_clock_pins] SRAM clock pins taken off the clock"
