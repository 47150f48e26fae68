# Written by scripts/eco_frozen.py from the single-lane ECO stage's list of removed cells

[frozen]
except = [
    "u_csr_core.single_lane*",
    "_47599_",
    "_47636_",
    "_47637_",
    "_47641_",
    "_47642_",
    "rebuffer18806",
]
reason = "u_csr_core.single_lane* is the new CTRL[1] register of the ECO, a scan flop on clk_core beside the other CTRL register. The other 6 names are start cells that the ECO removed because they drove nothing once the changed registers took their patched next state"
