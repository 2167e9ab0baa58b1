source build/tech/tech.tcl
source flow/settings.tcl
source flow/stage.tcl
read_stage gplace

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
estimate_parasitics -placement

set folder [file join $env(BUILD_DIR) place]
file mkdir $folder

# port buffers, then slew, capacitance and fanout repair, scan_en's tree among them
buffer_ports
set_max_fanout $max_fanout [current_design]
repair_design
detailed_placement
estimate_parasitics -placement

# The paths that miss before setup repair are kept for the RTL's owners. Repair may
# rebuild cones of logic, which sizing alone cannot replace on these paths.
report_worst_slack -max
report_tns
report_failing_paths -format tsv -file [file join $folder failing_before_repair.tsv]
repair_timing -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

check_power_grid -net VDD
check_power_grid -net VSS
source flow/gates.tcl

# reports
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 50 -format end > [file join $folder timing.rpt]
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 >> [file join $folder timing.rpt]
report_failing_paths -format tsv -file [file join $folder failing_paths.tsv]
check_routability -report_file [file join $folder congestion.rpt]
write_stage place
