# written by flow/rc_calibrate.tcl from OpenRCX extraction of build/route/hlt/droute/hlt.def; do not edit
set_layer_rc -layer M2 -resistance 2.97125e-02 -capacitance 1.56931e-01
set_layer_rc -layer M3 -resistance 3.12870e-02 -capacitance 1.40461e-01
set_layer_rc -layer M4 -resistance 1.80365e-02 -capacitance 1.73844e-01
set_layer_rc -layer M5 -resistance 1.89934e-02 -capacitance 1.66064e-01
set_layer_rc -layer M6 -resistance 1.18796e-02 -capacitance 1.76893e-01
set_layer_rc -layer M7 -resistance 1.25096e-02 -capacitance 1.82999e-01
set_wire_rc -signal -resistance 2.14474e-02 -capacitance 1.64504e-01
set_wire_rc -clock -resistance 2.09001e-02 -capacitance 1.35142e-01
