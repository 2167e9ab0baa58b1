# ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# The core clock of the registers exists only beyond the crossing ports, so it is virtual here.
create_clock -name clk -period 909

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads outside the node
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Ring port delays count from the mean clock arrival at the registers once the tree is built, and from the
# clock before it.
source /opt/signoff/sdc.tcl
set ring_clock [at_mean_arrival ring_clk]

# register ring and its reset
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_clock -max 5000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 5000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# crossing to the registers
# The node holds address, data and write steady while its request is high, and the registers read them only
# after two synchronizer stages. In the block one core period (909 ps) bounds the crossing from register to
# register, and half of it (455 ps) is left for the wires and the registers beyond these ports.
set crossing_outputs [get_ports {ring_req ring_write ring_addr[*] ring_wdata[*]}]
set_output_delay -clock clk -max 455 $crossing_outputs
set_output_delay -clock clk -min 0 $crossing_outputs
set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold is not checked into the request synchronizer and the held data, which may change at any core edge.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# crossing from the registers
# The registers hold the read data steady while the acknowledge is high, and the node reads it only after its
# own two synchronizer stages, so the crossing is split in the same way.
set crossing_inputs [get_ports {regs_ack regs_rdata[*]}]
set_input_delay -clock clk -max 455 $crossing_inputs
set_input_delay -clock clk -min 0 $crossing_inputs
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold is not checked into the acknowledge synchronizer and the held data, which may change at any ring edge.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
