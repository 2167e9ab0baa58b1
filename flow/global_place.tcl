source $env(TECH_DIR)/tech.tcl
source $env(BLOCK_DIR)/settings.tcl
source flow/stage.tcl
read_stage pdn

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max

# The first register behind each listed input is fixed in the rows along the pin's edge, as near the pin as
# the rows allow, so that the logic behind it takes the distance in the next cycle.
if {[llength $edge_register_ports]} {
  source flow/edge_registers.tcl
}

global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

# chains follow the placement, so they are stitched once cells have places
if {$scan_enable_port ne ""} {
  source flow/scan_stitch.tcl
} else {
  puts "scan chains: none, the block's settings name no scan enable"
}

# spare cells for metal-only changes, for a block whose settings list them, outside the chains
if {[info exists spare_group_cells]} {
  source flow/spares.tcl
}

estimate_parasitics -placement
write_stage gplace
