# ring, west: input bytes in the south, clock and reset in the middle, output bytes in the north
set west {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend west "ring_in_data\[$bit\]"
}
lappend west ring_in_valid ring_clk ring_rst_n ring_out_valid
for {set bit 0} {$bit < 8} {incr bit} {
  lappend west "ring_out_data\[$bit\]"
}
place_edge_pins west $pin_layer_edge_west $west

# crossing to the registers, east: request fields in the south, acknowledge and read data in the north
set east {ring_req ring_write}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend east "ring_addr\[$bit\]"
}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend east "ring_wdata\[$bit\]"
}
lappend east regs_ack
for {set bit 0} {$bit < 32} {incr bit} {
  lappend east "regs_rdata\[$bit\]"
}
place_edge_pins east $pin_layer_edge_east $east
