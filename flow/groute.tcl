source $env(TECH_DIR)/tech.tcl
source $env(BLOCK_DIR)/settings.tcl
source flow/stage.tcl
source flow/corners.tcl
set ::clock_tree_built 1
read_stage_corners cts

set folder [file join $env(BUILD_DIR) groute]
file mkdir $folder

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
global_route -congestion_report_file [file join $folder congestion.rpt] -verbose
estimate_parasitics -global_routing

# The port budgets' reference register is picked by its clock arrival, wires included, so the
# constraints are read again once the wires are estimated, as sign-off reads them.
read_sdc $env(SDC)
estimate_parasitics -global_routing
report_slacks "global route"

# repair at global-route parasitics, with the routes of changed nets redone
global_route -start_incremental
# A block whose routed slews come close to the limits repairs here with a margin, in percent.
if {[info exists groute_slew_margin]} {
  repair_design -slew_margin $groute_slew_margin
} else {
  repair_design
}
# Setup repair above its margin only speeds up cells that hold repair must then slow down again.
if {[sta::worst_slack -max] < $groute_setup_margin} {
  repair_timing -setup -setup_margin $groute_setup_margin
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $groute_hold_margin
keep_hold_buffers
detailed_placement
global_route -end_incremental -congestion_report_file [file join $folder congestion_repair.rpt]
check_placement -verbose
estimate_parasitics -global_routing
report_slacks "after repair"

# reports
write_timing_reports $folder
write_guides [file join $folder $env(DESIGN).guide]
write_stage groute
