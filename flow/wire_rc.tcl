# Wire R and C for estimates before routing, written by scripts/fit_wire_rc.tcl
# from 21259 signal nets of the routed rll_link

# Routing layers
set_layer_rc -layer M2 -resistance 6.42805e-02 -capacitance 1.52668e-01
set_layer_rc -layer M3 -resistance 4.14447e-02 -capacitance 1.30651e-01
set_layer_rc -layer M4 -resistance 2.74021e-02 -capacitance 1.60964e-01
set_layer_rc -layer M5 -resistance 2.50041e-02 -capacitance 1.37986e-01
set_layer_rc -layer M6 -resistance 1.60495e-02 -capacitance 1.55625e-01

# Placement estimates
set_wire_rc -signal -resistance 5.38043e-02 -capacitance 1.46771e-01
