# PHY, south: lane 0 at the west end, receive and transmit bits of a lane interleaved,
# the two valids between lanes 7 and 8
set south {}
for {set lane 0} {$lane < $phy_lanes} {incr lane} {
  if {$lane == $phy_lanes / 2} {
    lappend south phy_rx_valid phy_tx_valid
  }
  for {set bit 0} {$bit < $phy_lane_bits} {incr bit} {
    set index [expr {$lane * $phy_lane_bits + $bit}]
    lappend south "phy_rx_flit\[$index\]" "phy_tx_flit\[$index\]"
  }
}
place_edge_pins south $pin_layer_edge_south $south

# controller, north: command port in the west, read response in the east, each
# write-data byte beside its enable
set north {mc_cmd_valid mc_cmd_ready mc_cmd_write}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend north "mc_cmd_tag\[$bit\]"
}
for {set bit 0} {$bit < 40} {incr bit} {
  lappend north "mc_cmd_addr\[$bit\]"
}
for {set byte 0} {$byte < 64} {incr byte} {
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend north "mc_cmd_wdata\[[expr {8 * $byte + $bit}]\]"
  }
  lappend north "mc_cmd_wbe\[$byte\]"
}
lappend north mc_rsp_valid mc_rsp_ready mc_rsp_error
for {set bit 0} {$bit < 8} {incr bit} {
  lappend north "mc_rsp_tag\[$bit\]"
}
for {set bit 0} {$bit < 512} {incr bit} {
  lappend north "mc_rsp_data\[$bit\]"
}
place_edge_pins north $pin_layer_edge_north $north

# clocks, resets, ring and scan, west: core chains by index from the south, the rest
# in the middle
set west {}
for {set chain 0} {$chain < $scan_core_chains / 2} {incr chain} {
  lappend west "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend west clk rst_n scan_en ring_clk ring_rst_n ring_in_valid
for {set bit 0} {$bit < 8} {incr bit} {
  lappend west "ring_in_data\[$bit\]"
}
lappend west ring_out_valid
for {set bit 0} {$bit < 8} {incr bit} {
  lappend west "ring_out_data\[$bit\]"
}
lappend west "scan_in\[$scan_ring_chain\]" "scan_out\[$scan_ring_chain\]"
for {set chain [expr {$scan_core_chains / 2}]} {$chain < $scan_core_chains} {incr chain} {
  lappend west "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge_pins west $pin_layer_edge_west $west
