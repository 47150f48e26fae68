# CONSTRAINTS BEHIND THE CLOCK TREE
# Read by the flow in place of the committed file from the tree on, so that
# port budgets count from the mean clock arrival at the registers. The flow
# reads constraints before it estimates any wire, and the mean taken without
# wires picked a register 50 ps off the mean, so placed wires come first.
set ::clock_tree_built 1
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
source $::env(LEVEL_SDC)
