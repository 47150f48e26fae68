# CLOCKS
create_clock -name clk_core -period 5000 [get_ports clk_core]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift: every register is in its chain and the internal resets are held off
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has only a typical view, so its arcs carry a wider derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set cfg [at_mean_arrival cfg_clk]

# PORT BUDGETS
# Shift gives every port 2.0 ns outside the die, against the clock of the
# registers behind it
set cfg_inputs [get_ports {csr_req csr_we csr_addr* csr_wdata* scan_in[39]}]
set cfg_outputs [get_ports {csr_ack csr_rdata* scan_out[39]}]
set core_inputs {}
foreach port [get_ports -quiet *] {
    set name [get_full_name $port]
    if {[get_property $port direction] ne "input"} continue
    if {$name in {clk_core cfg_clk rst_core_n rst_cfg_n scan_in[39]} || [string match csr_* $name]} continue
    lappend core_inputs $port
}
set core_outputs {}
foreach port [all_outputs] {
    set name [get_full_name $port]
    if {$name in {csr_ack scan_out[39]} || [string match csr_rdata* $name]} continue
    lappend core_outputs $port
}
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$cfg -max 2000 $cfg_inputs
set_input_delay {*}$cfg -min 0 $cfg_inputs
set_output_delay {*}$cfg -max 2000 $cfg_outputs
set_output_delay {*}$cfg -min 0 $cfg_outputs

# ASYNCHRONOUS RESETS
# Each reset enters only through its two-flop synchronizers. The bound keeps
# the assertion within one clk_core period of every synchronizer, and hold is
# meaningless for an input with no clock relation. The input delay only
# gives the paths a start; the bound replaces the clock's requirement.
set_input_delay {*}$core 0 [get_ports rst_core_n]
set_input_delay {*}$cfg 0 [get_ports rst_cfg_n]
set_max_delay 937 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]

# REGISTER-PORT CROSSING
# The clocks stay asynchronous in shift. Chains never cross them, and the
# functional crossing keeps the bound of the functional mode.
set_max_delay 937 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk_core]
set_max_delay 937 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks cfg_clk]
