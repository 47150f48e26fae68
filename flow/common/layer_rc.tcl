# WIRE ESTIMATES
# Written from the output of scripts/fit_layer_rc.py (make fit-layer-rc) on
# the routed layouts bank-14 and top-29, nets over 20 um. Estimates on
# global routes take each layer's values by the layers of the route. The
# layer values are fitted by least squares to the extraction against the
# lengths that the estimate reads on each layer of the global routes, which
# are not those of the drawn wires. The vias keep the values that the fit to
# the drawn wires gives. Placement estimates have no layers and take what the
# table gives on the global routes per micron of drawn wire: resistance by
# direction on the nets over 100 um, capacitance on all. M1, M8 and M9 keep
# the kit's values.
source $::env(PLATFORM_DIR)/setRC.tcl

# LAYER TABLE
set_layer_rc -layer M2 -resistance 2.2661E-02 -capacitance 1.8250E-01
set_layer_rc -layer M3 -resistance 2.0764E-02 -capacitance 1.7010E-01
set_layer_rc -layer M4 -resistance 1.8168E-02 -capacitance 1.8268E-01
set_layer_rc -layer M5 -resistance 1.7288E-02 -capacitance 1.7244E-01
set_layer_rc -layer M6 -resistance 1.3802E-02 -capacitance 1.8296E-01
set_layer_rc -layer M7 -resistance 1.5679E-02 -capacitance 1.7091E-01
set_layer_rc -via V1 -resistance 1.7181E-02
set_layer_rc -via V2 -resistance 1.6978E-02
set_layer_rc -via V3 -resistance 1.7031E-02
set_layer_rc -via V4 -resistance 1.1682E-02
set_layer_rc -via V5 -resistance 1.1665E-02
set_layer_rc -via V6 -resistance 8.0724E-03

# SINGLE VALUES
set_wire_rc -signal -h_resistance 1.797E-02 -v_resistance 2.030E-02 -capacitance 1.986E-01
