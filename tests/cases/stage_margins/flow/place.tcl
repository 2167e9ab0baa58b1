set_clock_uncertainty -setup $place_setup_uncertainty [get_clocks clk]
set_clock_latency -$place_clock_gate_advance [get_pins -of_objects $clock_gates -filter "name == CLK"]
repair_timing -setup
write_stage place
