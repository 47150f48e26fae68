# expect: SLVT FAIL scu_bank
# check: check_slvt.tcl scu_bank
/^    - /s/ \(SDFH[0-9a-z]*\)_ASAP7_75t_R / \1_ASAP7_75t_SL /
