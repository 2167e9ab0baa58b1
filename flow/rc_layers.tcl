# written by flow/rc_calibrate.tcl from OpenRCX extraction of build/hlt/droute/hlt.def; do not edit
set_layer_rc -layer M2 -resistance 2.97125e-02 -capacitance 1.57690e-01
set_layer_rc -layer M3 -resistance 3.12870e-02 -capacitance 1.39854e-01
set_layer_rc -layer M4 -resistance 1.80365e-02 -capacitance 1.75312e-01
set_layer_rc -layer M5 -resistance 1.89934e-02 -capacitance 1.66126e-01
set_layer_rc -layer M6 -resistance 1.18795e-02 -capacitance 1.90972e-01
set_layer_rc -layer M7 -resistance 1.25095e-02 -capacitance 1.87825e-01
set_wire_rc -signal -resistance 2.12307e-02 -capacitance 1.67568e-01
set_wire_rc -clock -resistance 2.33263e-02 -capacitance 1.38541e-01
