# FINAL OUTPUTS
# Run from the level's build folder with the flow's results in RESULTS_DIR.
set results $::env(RESULTS_DIR)
set output $::env(FINAL_OUTPUT)
set design $::env(DESIGN_NAME)
file mkdir $output

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $results/6_final.odb
write_def $output/$design.def
write_verilog -remove_cells [find_physical_only_masters] $output/$design.v
write_db $output/$design.odb
