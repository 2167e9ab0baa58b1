# floorplan
# The node has no outline fixed at RTL freeze. Its core is square and sized for hlt's utilization of 52%.
set core_utilization 0.52
set utilization_tolerance 0.01
set core_margin 2.16
set core_size {10.53 10.53}

# macros
set macro_halo {2.16 1.08}

# pins
set pin_layer_edge_west M4
set pin_layer_edge_east M4

# power grid
set pdn_m5 {width 0.12 spacing 0.072 pitch 10.8 offset 2.7}
set pdn_m6 {width 0.288 spacing 0.096 pitch 10.8 offset 2.7}
set pdn_m7 {width 0.544 spacing 0.128 pitch 21.6 offset 5.4}
set pdn_m8 {width 1.6 spacing 1.0 pitch 21.6 offset 5.4}
set pdn_m9 {width 1.6 spacing 1.0 pitch 21.6 offset 5.4}
set pdn_cut_pitch(M6) 0.078
set pdn_cut_pitch(M8) 0.114
set pdn_macro_m5 {width 0.12 spacing 0.072 pitch 2.16 offset 1.08}
set pdn_macro_halo 0.54

# scan
# The node has no scan ports. Inside hlt its flops are on hlt's ring-clock chain, which hlt's own run
# stitches, so the node alone is placed without scan.
set scan_enable_port ""
set scan_chains {}

# wire estimates
# hlt's calibration, whose routed layout holds this node, until the node is routed alone
set rc_layers flow/rc_layers.tcl

# placement
# No port register is fixed at an edge, no clock gate takes a faster threshold, and the ring inputs wait for
# the tree for their hold cells, as they do in hlt.
set place_density 0.62
set edge_register_ports {}
set fast_clock_gates {}
set place_seed 1
set max_fanout 32
set report_endpoints 5000
set place_clock ring_clk
set place_setup_uncertainty 57
set place_clock_gate_advance 95
set place_setup_margin 28
set place_hold_margin -0.1
set place_input_setup_advance 25
set place_input_hold_ports {}

# clock tree
set macro_clock ring_clk
set macro_clock_pin clk
set cts_max_skew 25
set cts_setup_margin 50
set cts_hold_margin -0.1

# global route
set groute_setup_margin 10
set groute_hold_margin -0.1

# detailed route
set droute_setup_margin 0
set droute_hold_margin 1

# hand-off views
array set view_name {slow ss typical tt fast ff}

# supply bumps over the block, for the drop analysis
set bump_layer M9
set bump_straps 2
set bump_row_pitch 21.6
set bump_pad 16.0
