# expect: FAIL chain 39
# The scan enable of one flop of the cfg_clk chain is tied low.
/^ *SDFH[^ ]* \\u_csr_cfg\.address\[13\]\$_DFFE_PP_ /,/;/ s/\.SE([^)]*)/.SE(1'b0)/
