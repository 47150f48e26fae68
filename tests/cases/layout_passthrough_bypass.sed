# expect: rret_in[5] reaches rret_out[5] with a stage count of 1, not 2
# check: check_passthrough.tcl scu
s/ ( u_passthrough\.south_q\\\[5\\\]\$_DFF_P_ D )//
s/^\(    - rret_in\[5\] ( PIN rret_in\[5\] )\)/\1 ( u_passthrough.south_q\\[5\\]$_DFF_P_ D )/
