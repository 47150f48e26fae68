#!/usr/bin/env tclsh
# Usage: tclsh technology.tcl PLATFORM_DIR OUTPUT_DIR
#
# The set-up only removes cells from the installed ASAP7 libraries. Nothing is
# copied: the lists name the kit's own files and cells.

lassign $argv platform output
if {$platform eq "" || $output eq ""} {
    puts stderr "usage: tclsh technology.tcl PLATFORM_DIR OUTPUT_DIR"
    exit 2
}
set library_dir [file join $platform lib NLDM]
set lef_dir [file join $platform lef]
file mkdir $output

# LIBRARY FILES
set flavours {R RVT L LVT SL SLVT}
set groups {AO INVBUF OA SEQ SIMPLE}
set corners {slow SS typical TT fast FF}

proc library_file {dir group vt corner} {
    set found [glob -nocomplain -directory $dir asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
    # The 2025 fast RVT file is a partial reissue; keep the set of one date
    set found [lsort [lsearch -all -inline -not $found *_250407.*]]
    if {[llength $found] != 1} {
        error "expected one $group $vt $corner library in $dir, found [llength $found]"
    }
    return [lindex $found 0]
}

proc cell_names {file} {
    if {[string match *.gz $file]} {
        set text [exec zcat $file]
    } else {
        set handle [open $file]
        set text [read $handle]
        close $handle
    }
    return [regexp -all -inline -line {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text]
}

set libraries [dict create]
foreach {role corner} $corners {
    foreach {tag vt} $flavours {
        foreach group $groups {
            dict lappend libraries $role [library_file $library_dir $group $vt $corner]
        }
    }
}
set sram_lib [file join $library_dir fakeregfile_64x64.lib]

# CELLS PER FLAVOUR
# Names come from the slow libraries; the other corners hold the same cells.
set cells [dict create]
foreach {tag vt} $flavours {
    foreach group $groups {
        set names {}
        foreach {match name} [cell_names [library_file $library_dir $group $vt SS]] {
            lappend names $name
        }
        dict set cells $tag $group $names
    }
}

# REMOVED CELLS
# SLVT flops, latches and clock gates leak too much for their count.
set dont_use [dict get $cells SL SEQ]

# The smallest buffers and inverters (HB1xp67, BUFx2, INVxp33, INVxp67)
# give poor slopes on the long wires of this floorplan, and repair took
# HB1xp67 for long nets. The larger HB delay cells stay for hold repair.
foreach {tag vt} $flavours {
    foreach name [dict get $cells $tag INVBUF] {
        if {[regexp {^(INVxp33|INVxp67|BUFx2|HB1xp67)_ASAP7_75t_} $name]} {
            lappend dont_use $name
        }
    }
}

# CLOCK TREE CELLS
# Only RVT and LVT buffers and inverters may build a clock tree.
set clock_cells {}
foreach tag {R L} {
    foreach name [dict get $cells $tag INVBUF] {
        if {$name in $dont_use} continue
        if {[regexp {^(BUFx[0-9]+f?|CKINVDCx[0-9p]+|INVx[0-9]+)_ASAP7_75t_} $name]} {
            lappend clock_cells $name
        }
    }
}
set clock_buffers [lsearch -all -inline -regexp $clock_cells {^BUF}]

# LEF FILES
set tech_lef [file join $lef_dir asap7_tech_1x_201209.lef]
set cell_lefs {}
foreach tag {R L SL} {
    lappend cell_lefs [file join $lef_dir asap7sc7p5t_28_${tag}_1x_220121a.lef]
}
set sram_lef [file join $lef_dir fakeregfile_64x64.lef]
foreach file [concat $tech_lef $cell_lefs $sram_lef $sram_lib] {
    if {![file exists $file]} { error "missing kit file $file" }
}

# WRITE TCL
set handle [open [file join $output technology.tcl] w]
puts $handle "set tech_lef [list $tech_lef]"
puts $handle "set tech_cell_lefs [list $cell_lefs]"
puts $handle "set tech_sram_lef [list $sram_lef]"
puts $handle "set tech_sram_lib [list $sram_lib]"
foreach {role corner} $corners {
    puts $handle "set tech_libs_$role [list [dict get $libraries $role]]"
}
puts $handle "set tech_dont_use [list [lsort -unique $dont_use]]"
puts $handle "set tech_clock_cells [list $clock_cells]"
puts $handle "set tech_clock_buffers [list $clock_buffers]"
close $handle

# WRITE MAKE
set handle [open [file join $output technology.mk] w]
puts $handle "TECH_LEF := $tech_lef"
puts $handle "TECH_CELL_LEFS := [join $cell_lefs]"
puts $handle "TECH_SRAM_LEF := $sram_lef"
puts $handle "TECH_SRAM_LIB := $sram_lib"
foreach {role corner} $corners {
    puts $handle "TECH_LIBS_[string toupper $role] := [join [dict get $libraries $role]]"
}
puts $handle "TECH_DONT_USE := [join [lsort -unique $dont_use]]"
puts $handle "TECH_CLOCK_CELLS := [join $clock_cells]"
puts $handle "TECH_CLOCK_BUFFERS := [join $clock_buffers]"
close $handle

puts "technology set-up: [llength [lsort -unique $dont_use]] cells removed, [llength $clock_cells] clock tree cells"
