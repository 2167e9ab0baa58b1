# written by flow/rc_calibrate.tcl from OpenRCX extraction of build/hlt_spares/droute/hlt.def; do not edit
set_layer_rc -layer M2 -resistance 2.97125e-02 -capacitance 1.58958e-01
set_layer_rc -layer M3 -resistance 3.12870e-02 -capacitance 1.42277e-01
set_layer_rc -layer M4 -resistance 1.80365e-02 -capacitance 1.79304e-01
set_layer_rc -layer M5 -resistance 1.89934e-02 -capacitance 1.69411e-01
set_layer_rc -layer M6 -resistance 1.18795e-02 -capacitance 1.96060e-01
set_layer_rc -layer M7 -resistance 1.25096e-02 -capacitance 1.84115e-01
set_wire_rc -signal -resistance 2.14606e-02 -capacitance 1.70189e-01
set_wire_rc -clock -resistance 2.25512e-02 -capacitance 1.38073e-01
