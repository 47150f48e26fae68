# expect: FAIL pin scan_in[0]: on the south edge, the target is west
# check: check_floorplan.tcl scu
/^    - scan_in\[0\] /,/FIXED/s/FIXED ( 42 149004 ) N/FIXED ( 150012 12 ) N/
