# expect: EXTRACTION scu_bank FAIL: capacitance
# The routed bank extracted by the layout tool itself, from the kit's rules,
# as the flow did before its extraction moved to OpenROAD
read_db $::env(CASE_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(CASE_SPEF)
