source $env(TECH_DIR)/tech.tcl
source $env(BLOCK_DIR)/settings.tcl
source flow/stage.tcl
source flow/corners.tcl
read_stage_corners place

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
estimate_parasitics -placement
report_slacks "before the tree"

set folder [file join $env(BUILD_DIR) cts]
file mkdir $folder
set block [ord::get_db_block]

clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew

# port budgets follow the tree from here on
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $env(SDC)
report_clock_skew
report_clock_latency
report_slacks "after the tree"

# macro clock arrivals against the registers' mean
set channel [open [file join $folder macro_clock.rpt] w]
foreach corner {slow fast} {
  puts $channel [format "mean register arrival at %s: %.1f ps" $corner [mean_clock_arrival $macro_clock $corner]]
}
close $channel
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    report_arrival -scene slow [get_pins "[$inst getName]/$macro_clock_pin"] >> [file join $folder macro_clock.rpt]
  }
}

# A block may narrow setup repair after the tree, so that paths that met keep the cells that placement timed
# them with.
if {[info exists cts_setup_repair_options]} {
  repair_timing -setup -setup_margin $cts_setup_margin {*}$cts_setup_repair_options
} else {
  repair_timing -setup -setup_margin $cts_setup_margin
}
detailed_placement

# Hold is repaired on a trial global route, whose wires the later stages estimate alike, so that they seldom
# find more to repair. Hold cells are freed for hold repair alone.
global_route
estimate_parasitics -global_routing
read_sdc $env(SDC)
estimate_parasitics -global_routing
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $cts_hold_margin
keep_hold_buffers
detailed_placement
check_placement -verbose
report_slacks "after repair"

# reports
report_cts -out_file [file join $folder cts.rpt]
write_timing_reports $folder

# Slacks for the later stages are timed on a trial global route, whose wires come closer to the routed
# ones than the placement estimate does.
global_route
estimate_parasitics -global_routing
read_sdc $env(SDC)
estimate_parasitics -global_routing
write_stage cts
