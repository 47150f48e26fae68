# expect: FAIL chain
# One flop's scan enable is tied low, so in the shift it takes its
# functional input instead of the chain. The netlist's chains are intact.
/^ *SDFH[^ ]* \\evt_hit\$_SDFF_PP0_ /,/;/ s/\.SE([^)]*)/.SE(1'b0)/
