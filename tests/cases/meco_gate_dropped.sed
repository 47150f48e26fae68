# expect: EQUIVALENCE FAIL
# The loads of the STALLS event stay on the ungated register output
/^meco_load .* meco_stall_q_gated$/d
