# CLOCKS
create_clock -name clk_core -period 937 [get_ports clk_core]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan enable and test mode are held low in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# STORE INTAKE AND FLUSH
set_input_delay {*}$core -max 330 [get_ports {st_valid st_active* st_addr* st_data* st_be* flush_req}]
set_input_delay {*}$core -min 0 [get_ports {st_valid st_active* st_addr* st_data* st_be* flush_req}]
set_output_delay {*}$core -max 470 [get_ports {st_ready flush_ack}]
set_output_delay {*}$core -min 0 [get_ports {st_ready flush_ack}]

# L2 WRITE
set_output_delay {*}$core -max 470 [get_ports {l2w_valid l2w_addr* l2w_data* l2w_mask*}]
set_output_delay {*}$core -min 0 [get_ports {l2w_valid l2w_addr* l2w_data* l2w_mask*}]
set_input_delay {*}$core -max 470 [get_ports l2w_credit]
set_input_delay {*}$core -min 0 [get_ports l2w_credit]

# READ-RETURN PASS-THROUGH
set_input_delay {*}$core -max 470 [get_ports rret_in*]
set_input_delay {*}$core -min 0 [get_ports rret_in*]
set_output_delay {*}$core -max 375 [get_ports rret_out*]
set_output_delay {*}$core -min 0 [get_ports rret_out*]

# REGISTER PORT
# 45% of the cfg_clk period on both sides
set_input_delay {*}$cfg -max 4500 [get_ports {csr_req csr_we csr_addr* csr_wdata*}]
set_input_delay {*}$cfg -min 0 [get_ports {csr_req csr_we csr_addr* csr_wdata*}]
set_output_delay {*}$cfg -max 4500 [get_ports {csr_ack csr_rdata*}]
set_output_delay {*}$cfg -min 0 [get_ports {csr_ack csr_rdata*}]

# TEST PORTS
# Chain 39 belongs to cfg_clk, every other chain to clk_core
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 39} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_test_inputs [get_ports [concat scan_en test_mode $core_scan_in]]
set_input_delay {*}$core -max 470 $core_test_inputs
set_input_delay {*}$core -min 0 $core_test_inputs
set_output_delay {*}$core -max 470 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$cfg -max 470 [get_ports {scan_in[39]}]
set_input_delay {*}$cfg -min 0 [get_ports {scan_in[39]}]
set_output_delay {*}$cfg -max 470 [get_ports {scan_out[39]}]
set_output_delay {*}$cfg -min 0 [get_ports {scan_out[39]}]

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
# The request and acknowledge cross through synchronizers, and the registered
# address, data and read data are sampled only after them. The bound of one
# clk_core period keeps each word settled before its qualifier arrives. The
# clocks are asynchronous, so no hold relation exists between them.
set_max_delay 937 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk_core]
set_max_delay 937 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks cfg_clk]
