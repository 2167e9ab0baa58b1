# core clock, shifting
create_clock -name clk -period 10000 [get_ports clk]

# ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift mode
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The macros have one typical view, so their arcs carry twice the derate of the cells.
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_256x34 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# drivers and loads outside the block
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port delays count from the mean clock arrival at the registers once the tree is built, and from the clock
# before it.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# PHY receive and transmit
set phy_inputs [get_ports {phy_rx_valid phy_rx_flit[*]}]
set phy_outputs [get_ports {phy_tx_valid phy_tx_flit[*]}]
set_input_delay {*}$core_clock -max 5000 $phy_inputs
set_input_delay {*}$core_clock -min 0 $phy_inputs
set_output_delay {*}$core_clock -max 5000 $phy_outputs
set_output_delay {*}$core_clock -min 0 $phy_outputs

# controller command and read response
set controller_inputs [get_ports {mc_cmd_ready mc_rsp_valid mc_rsp_tag[*] mc_rsp_data[*] mc_rsp_error}]
set controller_outputs [get_ports {mc_cmd_valid mc_cmd_write mc_cmd_addr[*] mc_cmd_tag[*] mc_cmd_wdata[*] mc_cmd_wbe[*] mc_rsp_ready}]
set_input_delay {*}$core_clock -max 5000 $controller_inputs
set_input_delay {*}$core_clock -min 0 $controller_inputs
set_output_delay {*}$core_clock -max 5000 $controller_outputs
set_output_delay {*}$core_clock -min 0 $controller_outputs

# core reset and core scan chains
set core_inputs [get_ports {rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_clock -max 5000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 5000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# register ring, its reset and the ring-clock scan chain
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data[*] scan_in[16]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[16]}]
set_input_delay {*}$ring_clock -max 5000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 5000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# ring to core crossing
# The ring node holds address, data and write steady while its request is high, and the registers read them only
# after two synchronizer stages, so 909 ps (one functional core period) bounds them and the request.
set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold is not checked into the request synchronizer and the held data, which may change at any core edge.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# core to ring crossing
# The registers hold the read data steady while the acknowledge is high, and the ring node reads it only after
# two synchronizer stages, so 909 ps (one functional core period) bounds it and the acknowledge.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold is not checked into the acknowledge synchronizer and the held data, which may change at any ring edge.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
