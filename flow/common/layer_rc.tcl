# WIRE ESTIMATES
# Written from the output of scripts/fit_layer_rc.py (make fit-layer-rc) on
# the routed layouts bank-18 and top-33, signal nets over 20 um. Estimates on
# global routes take each layer's values by the layers of the route. The
# layer values are fitted by least squares to the sign-off's extraction
# against the lengths that the route stage's estimate reads on each layer of
# its global routes, which are not those of the drawn wires. The vias keep
# the values that the fit to the drawn wires gives. Clock nets are left out
# of the fit, because the estimates price their double-spaced trunks as
# signal wires. Placement estimates have no layers and take what the table
# gives on the global routes per micron of drawn wire: resistance by
# direction on the nets over 100 um, capacitance on all. M1, M8 and M9 keep
# the kit's values.
source $::env(PLATFORM_DIR)/setRC.tcl

# LAYER TABLE
set_layer_rc -layer M2 -resistance 2.2993E-02 -capacitance 1.5821E-01
set_layer_rc -layer M3 -resistance 1.9742E-02 -capacitance 1.6747E-01
set_layer_rc -layer M4 -resistance 1.8482E-02 -capacitance 1.7324E-01
set_layer_rc -layer M5 -resistance 1.7228E-02 -capacitance 1.7349E-01
set_layer_rc -layer M6 -resistance 1.4241E-02 -capacitance 1.7121E-01
set_layer_rc -layer M7 -resistance 1.6188E-02 -capacitance 1.7189E-01
set_layer_rc -via V1 -resistance 1.7568E-02
set_layer_rc -via V2 -resistance 1.7811E-02
set_layer_rc -via V3 -resistance 1.7677E-02
set_layer_rc -via V4 -resistance 1.2218E-02
set_layer_rc -via V5 -resistance 1.2215E-02
set_layer_rc -via V6 -resistance 8.5967E-03

# SINGLE VALUES
set_wire_rc -signal -h_resistance 1.770E-02 -v_resistance 2.087E-02 -capacitance 1.918E-01
