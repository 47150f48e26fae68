# expect: UTILIZATION FAIL scu_bank
# check: check_utilization.tcl scu_bank
/^    - /s/ BUF[0-9a-z]*_ASAP7_75t_R / BUFx24_ASAP7_75t_R /
