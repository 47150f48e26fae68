# CLOCK TREE
# One LVT flavour for the whole tree, so that its skew tracks between the
# corners. The slew aim at the slow corner keeps the typical one under the
# 60 ps limit at the register pins, and the skew bound holds the port
# registers within 30 ps of the mean. Clock gates are not copied, so each
# stays the one instance of the netlist.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/common/pre_tree.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/common/post_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    -root_buf BUFx16f_ASAP7_75t_L -max_slew 60 -max_skew 20 -no_gate_clones
export SETUP_SLACK_MARGIN = 20
# Hold inside a bank reads 4 to 6 ps worse in flat timing of the top
export HOLD_SLACK_MARGIN = 10
# The SRAMs are clocked this far ahead of the registers, in ps
export SRAM_CLOCK_LEAD = 40

# ROUTING
# Repair on global routes keeps a fifth of each slew and capacitance limit in
# hand: extraction read the bank's scan enable 0.32 ns pins 3% over, where
# the estimate had them within the limit.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
# The routing capacity is set just before global routing, because the
# placer reads it too and packed the logic differently with it.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/common/global_route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/common/post_global_route.tcl
# Repair on global routes runs in that script, setup and hold apart
export SKIP_INCREMENTAL_REPAIR = 1
