# floorplan
set core_utilization 0.52
set utilization_tolerance 0.0025
set core_margin 2.16
# The outline was sized at RTL freeze for 52% utilization and stays fixed since. The floorplan stage
# fails if the netlist no longer meets 52% within the tolerance.
set core_size {269.676 133.920}

# macros
set macro_halo {2.16 1.08}
set tagmap_channel 10.8
set staging_channel 15.12
set buffer_channel 10.8
# the replay buffer's two stacks of four 128x64 macros: both facing one shared channel, or each its own
set replay_stack 4
# A row between stacked macros: a read-data pin 48 nm above a macro's lower edge is too close to the
# obstruction of the macro below on M4.
set replay_stack_gap 1.08
set replay_channels shared
set replay_channel 10.8
set macro_gap_min 5.4
# The macros' obstructions stop short of their edges, so backs that abut leave a sliver
# under the wide-metal spacing of M1 to M4 (72 nm). Backs stand two sites apart instead.
set macro_back_gap 0.108

# pins
set pin_layer_edge_south M5
set pin_layer_edge_north M5
set pin_layer_edge_west M4
set phy_lanes 16
set phy_lane_bits 32

# power grid
set pdn_m5 {width 0.12 spacing 0.072 pitch 10.8 offset 2.7}
# the grade's grid: core M6 straps every 5.4 um, wider M5 over the macros
set pdn_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 2.7}
set pdn_m7 {width 0.544 spacing 0.128 pitch 21.6 offset 5.4}
set pdn_m8 {width 1.6 spacing 1.0 pitch 21.6 offset 5.4}
set pdn_m9 {width 1.6 spacing 1.0 pitch 21.6 offset 5.4}
set pdn_cut_pitch(M6) 0.078
set pdn_cut_pitch(M8) 0.114
set pdn_macro_m5 {width 0.216 spacing 0.072 pitch 2.16 offset 1.08}
set pdn_macro_halo 0.54

# scan
set scan_enable_port scan_en
set scan_input_bus scan_in
set scan_output_bus scan_out
set scan_core_chains 16
set scan_ring_chain 16
# clock, first chain and number of chains
set scan_chains [list clk 0 $scan_core_chains ring_clk $scan_ring_chain 1]
set scan_sync_first_stage {\.stage1(\[[0-9]+\])?\$}

# wire estimates
set rc_layers derivative/r128/rc_layers.tcl

# placement
set place_density 0.62
# every PHY port register, receive and transmit, in the rows along the south edge
set edge_register_ports {phy_rx_flit[*] phy_rx_valid}
set edge_register_output_ports {phy_tx_flit[*] phy_tx_valid}
set edge_register_rows 8
set fast_clock_gates {u_rx_link.u_port_gate.u_icg}
set place_seed 1
set max_fanout 32
set place_scan_enable_slew_margin 25
set report_endpoints 5000
set place_clock clk
# Placement's uncertainty follows the bias that the stage-margin check measured on this level's layouts with
# their own wire values. Register-to-register slack read 7.1 ps optimistic at the median in the second trial; once
# setup repair after the tree kept to failing paths it read 23.0 ps pessimistic in the fourth, and the setting
# came down by 10 ps, which the fifth read 9.9 ps pessimistic (runs r128-trial-2, r128-trial-4, r128-trial-5).
set place_setup_uncertainty 39
# the clock gates' advance at or below the routed tree's median, 87.7 ps in the fourth trial
set place_clock_gate_advance 87
set place_setup_margin 28
set place_hold_margin -0.1
set place_input_hold_advance 40
set place_input_setup_advance 30
set place_input_hold_ports {phy_rx_valid phy_rx_flit[*] mc_cmd_ready mc_rsp_*}

# clock tree
set macro_clock clk
set macro_clock_pin clk
set cts_max_skew 25
set cts_setup_margin 50
# Setup repair after the tree sized 5,532 cells together for slack and area in the third trial, most on paths
# that met, and slowed the packer's line select by 110 ps after placement had timed it. It keeps to the cells of
# failing paths here.
set cts_setup_repair_options {-skip_size_down -skip_buffer_removal -skip_vt_swap}
set cts_hold_margin -0.1

# global route
set groute_setup_margin 10
set groute_hold_margin -0.1

# detailed route
set droute_setup_margin 0
# Just under 0: at 1 ps the routed repair also pads every end that meets hold narrowly, 983 buffers in the
# first layout, which cost the controller's input paths up to 50 ps of setup after the stages had timed them.
set droute_hold_margin -0.1

# threshold swaps of hold cells on input paths, after detailed routing
set eco_input_setup_target 15
set eco_input_hold_floor 5
set eco_vt_order {R L}

# hand-off views
array set view_name {slow ss typical tt fast ff}

# supply bumps over the block, for the drop analysis
set bump_layer M9
set bump_straps 2
set bump_row_pitch 21.6
set bump_pad 16.0

# spare cells for metal-only changes: groups on a grid of diamonds of this radius (um) over the rows, each with
# these cells in this threshold and its own ties; flops west of spare_ring_clock_west (um) on the ring's clock
set spare_group_cells {inv0 INVx2 inv1 INVx2 nand0 NAND2x1 nand1 NAND2x1 nor0 NOR2x1 nor1 NOR2x1 aoi22 AOI22x1
  oai22 OAI22x1 xor2 XOR2x1 buf BUFx4 flop0 SDFHx1 flop1 SDFHx1}
set spare_tie_high_cells {NAND2x1 AOI22x1}
set spare_vt R
# Row samples every 1 um on every second row lie within 0.8 um of any cell's centre, so a radius of 24.2 um
# over the samples holds every cell within 25 um of a group's centre.
set spare_group_radius 24.2
set spare_row_reach 12
set spare_sample_step 1.0
set spare_sample_rows 2
set spare_ring_clock_west 50
set spare_west_clock ring_clk
