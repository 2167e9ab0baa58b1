# written by flow/rc_calibrate.tcl from OpenRCX extraction of build/hlt_r128/droute/hlt.def; do not edit
set_layer_rc -layer M2 -resistance 2.97125e-02 -capacitance 1.58078e-01
set_layer_rc -layer M3 -resistance 3.12870e-02 -capacitance 1.43241e-01
set_layer_rc -layer M4 -resistance 1.80365e-02 -capacitance 1.76925e-01
set_layer_rc -layer M5 -resistance 1.89934e-02 -capacitance 1.67129e-01
set_layer_rc -layer M6 -resistance 1.18795e-02 -capacitance 1.93887e-01
set_layer_rc -layer M7 -resistance 1.25096e-02 -capacitance 1.84716e-01
set_wire_rc -signal -resistance 2.12865e-02 -capacitance 1.69612e-01
set_wire_rc -clock -resistance 2.12232e-02 -capacitance 1.37159e-01
