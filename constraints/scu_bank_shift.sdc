# CLOCKS
create_clock -name clk_core -period 5000 [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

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

# PORT BUDGETS
# The top gives its scan ports 2.0 ns outside the die; 100 ps more covers the
# top's wire to the bank, which leaves the bank 772 ps of the 5 ns period.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

set inputs [all_inputs -no_clocks]
set_input_delay {*}$core -max 2100 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 2100 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
