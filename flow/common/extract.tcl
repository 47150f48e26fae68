# EXTRACTION
# From the level's DEF, with the kit's rules and via resistance, as the
# sign-off extracts the layout. The kit's wire values take the units of its
# Liberty.
foreach lef $::env(EXTRACT_LEFS) { read_lef $lef }
read_def $::env(EXTRACT_DEF)
foreach lib $::env(EXTRACT_LIBS) { read_liberty $lib }
source $::env(PLATFORM_DIR)/setRC.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
