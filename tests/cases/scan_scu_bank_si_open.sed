# expect: stops at net
# The scan input of one flop in the middle of a chain is tied low, so the
# chain is open from there on.
/^ *SDFH[^ ]* \\evt_hit\$_SDFF_PP0_ /,/;/ s/\.SI([^)]*)/.SI(1'b0)/
