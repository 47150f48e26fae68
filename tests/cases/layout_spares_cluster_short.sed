# expect: FAIL cluster 7 has no nand2
# check: check_spares.tcl scu_bank
s/spare_7_nand2\b/extra_7_nand2/g
