# expect: FAIL channel u_bank0 to u_bank2
# check: check_channels.tcl scu
s/^\(    - u_bank[23] scu_bank + [A-Z]* ( [0-9]*\) [0-9]* )/\1 -5000 )/
