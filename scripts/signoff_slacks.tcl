source build/tech/tech.tcl
source flow/settings.tcl
source flow/stage.tcl

set final_def $env(FINAL_DEF)
set folder $env(OUT_DIR)
foreach path [list $final_def $rcx_rules $env(SDC)] {
  if {![file exists $path]} {
    puts "FAIL signoff_slacks: $path does not exist"
    exit 1
  }
}
file mkdir $folder

# extracted parasitics and propagated clocks, as at sign-off
read_libraries
read_def $final_def
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  puts "FAIL signoff_slacks: no routed net in $final_def"
  exit 1
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef [file join $folder hlt.spef]
read_spef [file join $folder hlt.spef]
set ::clock_tree_built 1
read_sdc $env(SDC)

write_endpoint_slacks [file join $folder endpoint_slack.txt]
report_worst_slack -max
puts "signoff_slacks: $report_endpoints worst endpoints of $final_def written to [file join $folder endpoint_slack.txt]"
