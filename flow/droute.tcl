source $env(TECH_DIR)/tech.tcl
source $env(BLOCK_DIR)/settings.tcl
source flow/stage.tcl
source flow/corners.tcl
source tools/routed_repair.tcl
set ::clock_tree_built 1
read_stage_corners groute

set folder [file join $env(BUILD_DIR) droute]
file mkdir $folder

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
detailed_route -output_drc [file join $folder drc.rpt] \
  -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max

# repair on extracted wires, with the port budgets' reference register picked on them first
extract_parasitics -ext_model_file $rcx_rules -for_timing
read_sdc $env(SDC)
extract_parasitics -ext_model_file $rcx_rules -for_timing
report_slacks "routed"
unset_dont_use $hold_cells
repair_routed_layout $droute_setup_margin $droute_hold_margin $rcx_rules
report_slacks "routed, after repair"
keep_hold_buffers

# Decap cells are left out: their metal could meet the routed wires.
filler_placement [lsearch -all -inline $filler_cells FILLER*]
global_connect
check_placement -verbose

# checks of the routed layout
detailed_route -check_only -output_drc [file join $folder drc_check.rpt]
set channel [open [file join $folder drc_check.rpt]]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "router violations: $violations"
set antennas [check_antennas -report_file [file join $folder antenna.rpt]]
puts "antenna violations: $antennas"
check_power_grid -net VDD
check_power_grid -net VSS

# Extraction drops the router's patches, so the layout is written first.
write_db [file join $folder $env(DESIGN).odb]
write_def [file join $folder $env(DESIGN).def]
write_verilog [file join $folder $env(DESIGN).v]

extract_parasitics -ext_model_file $rcx_rules
write_spef [file join $folder $env(DESIGN).spef]
read_spef [file join $folder $env(DESIGN).spef]
# reference register for the port budgets picked again on the extracted wires
read_sdc $env(SDC)
read_spef [file join $folder $env(DESIGN).spef]
report_slacks "extracted"
write_timing_reports $folder
write_endpoint_slacks [file join $folder endpoint_slack.txt]
report_design_area
