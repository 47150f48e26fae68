# expect: EQUIVALENCE FAIL
# The first patch point keeps its loads on the released net, so that lane
# still groups every lane on the leader's half-line with the bit at 1.
0,/^eco_point /{/^eco_point /d}
