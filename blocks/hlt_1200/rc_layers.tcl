# written by flow/rc_calibrate.tcl from OpenRCX extraction of build/hlt_1200/droute/hlt.def; do not edit
set_layer_rc -layer M2 -resistance 2.97125e-02 -capacitance 1.56879e-01
set_layer_rc -layer M3 -resistance 3.12870e-02 -capacitance 1.39705e-01
set_layer_rc -layer M4 -resistance 1.80365e-02 -capacitance 1.75855e-01
set_layer_rc -layer M5 -resistance 1.89934e-02 -capacitance 1.65530e-01
set_layer_rc -layer M6 -resistance 1.18795e-02 -capacitance 1.87792e-01
set_layer_rc -layer M7 -resistance 1.25095e-02 -capacitance 1.87085e-01
set_wire_rc -signal -resistance 2.14313e-02 -capacitance 1.66524e-01
set_wire_rc -clock -resistance 2.30917e-02 -capacitance 1.36830e-01
