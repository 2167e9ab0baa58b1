source $env(TECH_DIR)/tech.tcl
source $env(BLOCK_DIR)/settings.tcl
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

# each clock gate's clock ahead of the registers' mean arrival, against which a stage's modelled advance is judged
set mean [mean_clock_arrival clk]
set channel [open [file join $folder clock_gates.txt] w]
puts $channel "gate advance_ps"
set gates 0
foreach inst [get_cells -hierarchical -filter "ref_name == $clock_gate"] {
  set pin [get_pins [get_full_name $inst]/CLK]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrivals clk]} {
    continue
  }
  set arrival [sta::time_sta_ui [lindex [dict values [dict get $arrivals clk]] 0]]
  puts $channel [format "%s %.1f" [get_full_name $inst] [expr {$mean - $arrival}]]
  incr gates
}
close $channel
if {$gates == 0} {
  puts "FAIL signoff_slacks: no clock gate on clk"
  exit 1
}
report_worst_slack -max
puts "signoff_slacks: $report_endpoints worst endpoints of $final_def written to [file join $folder endpoint_slack.txt]"
