set cts_setup_margin 90
set cts_hold_margin 10
set place_setup_uncertainty 110
set place_clock_gate_advance 60
