# AFTER GLOBAL PLACEMENT
source [file join [file dirname [info script]] spare_cells.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] scan_enable_tree.tcl]

# The new scan-enable buffers take the supply rules of the floorplan
global_connect

file mkdir $::env(PLACE_OUTPUT)
write_def $::env(PLACE_OUTPUT)/global.def
