# ============================================================================
# layer_rc_doubled.tcl
# Layer R and C at twice the kit's values
# ============================================================================

set_layer_rc -layer M2 -resistance 9.24622e-02 -capacitance 3.69084e-01
set_layer_rc -layer M3 -resistance 7.26502e-02 -capacitance 3.07910e-01
set_layer_rc -layer M4 -resistance 4.06166e-02 -capacitance 3.78868e-01
set_layer_rc -layer M5 -resistance 3.86010e-02 -capacitance 3.43186e-01
set_layer_rc -layer M6 -resistance 2.37238e-02 -capacitance 3.52292e-01
set_layer_rc -layer M7 -resistance 2.50622e-02 -capacitance 2.94060e-01
