source build/tech/tech.tcl
source flow/settings.tcl
source flow/stage.tcl
read_stage pdn

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

# chains follow the placement, so they are stitched once cells have places
source flow/scan_stitch.tcl

estimate_parasitics -placement
write_stage gplace
