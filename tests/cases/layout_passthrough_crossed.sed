# expect: rret_in[0] reaches rret_out[1]
# check: check_passthrough.tcl scu
s/( u_passthrough\.south_q\\\[0\\\]\$_DFF_P_ D )/( bit_swap D )/
s/( u_passthrough\.south_q\\\[1\\\]\$_DFF_P_ D )/( u_passthrough.south_q\\[0\\]$_DFF_P_ D )/
s/( bit_swap D )/( u_passthrough.south_q\\[1\\]$_DFF_P_ D )/
