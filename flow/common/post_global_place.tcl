# AFTER GLOBAL PLACEMENT
source [file join [file dirname [info script]] scan_stitch.tcl]

file mkdir $::env(PLACE_OUTPUT)
write_def $::env(PLACE_OUTPUT)/global.def
