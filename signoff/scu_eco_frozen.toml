# Written by scripts/eco_frozen.py from the single-lane ECO stage's list of removed cells

[frozen]
except = [
    "u_csr_core.single_lane*",
    "_47587_",
    "_47591_",
    "_47592_",
    "rebuffer18374",
]
reason = "u_csr_core.single_lane* is the new CTRL[1] register of the ECO, a scan flop on clk_core beside the other CTRL register. The other 4 names are start cells that the ECO removed because they drove nothing once the changed registers took their patched next state"
