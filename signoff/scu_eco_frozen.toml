# Written by scripts/eco_frozen.py from the single-lane ECO stage's list of removed cells

[frozen]
except = [
    "u_csr_core.single_lane*",
]
reason = "u_csr_core.single_lane* is the new CTRL[1] register of the ECO, a scan flop on clk_core beside the other CTRL register"
