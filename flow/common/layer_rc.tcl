# WIRE ESTIMATES
# The kit's layer values, with the signal wire estimate fitted to the
# extraction of both routed levels on nets over 20 um. The capacitance is
# 1.16 times the kit's signal value, for routes that detour around the
# Steiner tree. The resistance is 0.30 times the kit's value and has no
# physical reading (the routed layer mix gives 0.73). The lower figure
# takes up the delay that placement estimates add on the top's long nets,
# so that the worst setup slack agrees with the extraction within 15 ps.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -signal -resistance 9.69E-03 -capacitance 2.01E-01
