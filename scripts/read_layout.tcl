# LAYOUT INPUTS
# CHECK_DEF is read with the LEFs of the level's technology set-up
# (CHECK_TECHNOLOGY) and any abstracts in CHECK_LEFS, such as the bank's at
# the top. Every missing input ends the check with a failure.
proc input_failure {message} {
    puts "FAIL $message"
    puts "$::check_name FAIL: $message"
    exit 1
}

proc technology_lefs {path} {
    if {![file readable $path]} {
        input_failure "no technology set-up at $path"
    }
    set handle [open $path]
    set text [read $handle]
    close $handle
    set lefs {}
    foreach name {TECH_LEF TECH_CELL_LEFS TECH_SRAM_LEF} {
        if {![regexp -line "^$name\\s*:=\\s*(.*)\$" $text -> value] || [llength $value] == 0} {
            input_failure "$name is missing from $path"
        }
        lappend lefs {*}$value
    }
    return $lefs
}

foreach variable {CHECK_DEF CHECK_TECHNOLOGY} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        input_failure "$variable is not set"
    }
}
set lefs [technology_lefs $::env(CHECK_TECHNOLOGY)]
if {[info exists ::env(CHECK_LEFS)]} {
    lappend lefs {*}$::env(CHECK_LEFS)
}
foreach lef $lefs {
    if {![file readable $lef]} {
        input_failure "LEF $lef is missing"
    }
    read_lef $lef
}
if {![file readable $::env(CHECK_DEF)]} {
    input_failure "DEF $::env(CHECK_DEF) is missing"
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level [$block getName]
puts "$check_name check of $level in $::env(CHECK_DEF)"

proc um {value} {
    expr {$value / double($::dbu)}
}
