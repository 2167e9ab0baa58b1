lassign $argv tech_file sdc_file out_dir threads design top reset_ports
set rtl_files [lrange $argv 7 end]

source $tech_file
set_thread_count $threads

# cells and wires at the slow corner
read_liberty -dont_use $dont_use {*}$lib_slow
read_lef $tech_lef {*}$cell_lefs {*}$macro_lefs
flow_source $rc_script

# registers keep their names and polarity, so that scan replacement and the netlist checks can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $reset_ports
set_tie_cells -high $tie_high -low $tie_low

read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages [file join $out_dir stages]
write_netlist [file join $out_dir $design.v]
write_register_record [file join $out_dir registers.tsv]

# reports
report_results > [file join $out_dir results.rpt]
report_self_check > [file join $out_dir self_check.rpt]
report_cell_usage > [file join $out_dir cells.rpt]
report_design_area > [file join $out_dir area.rpt]
report_estimate -path_count 20 > [file join $out_dir estimate.rpt]
report_checks -path_count 50 -group_path_count 10 > [file join $out_dir timing.rpt]
report_check_types > [file join $out_dir electrical.rpt]

# summary figures
set counts {cells 0 logic_cells 0 buffers 0 ties 0 macros 0 registers 0 clock_gates 0 slvt 0}
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set area [get_property $cell area]
  if {$area eq ""} {
    error "cell [get_full_name $cell] of $master has no area"
  }
  dict incr counts cells
  if {[get_property $cell is_macro]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL $master]} {
    dict incr counts slvt
  }
  if {[get_property $cell is_buffer]} {
    dict incr counts buffers
  } elseif {[string match TIE* $master]} {
    dict incr counts ties
  } else {
    dict incr counts logic_cells
  }
  if {[string match DFF* $master]} {
    dict incr counts registers
  } elseif {[string match ICG* $master]} {
    dict incr counts clock_gates
  }
}
set standard_cells [expr {[dict get $counts cells] - [dict get $counts macros]}]
set summary [open [file join $out_dir summary.txt] w]
dict for {name value} $counts {
  puts $summary [format "%-22s %d" $name $value]
}
puts $summary [format "%-22s %.1f" cell_area_um2 $cell_area]
puts $summary [format "%-22s %.1f" macro_area_um2 $macro_area]
puts $summary [format "%-22s %.2f" slvt_percent [expr {100.0 * [dict get $counts slvt] / max(1, $standard_cells)}]]

# the estimate counts layout's wires, sizing and buffer trees, the plain report wires by fan-out alone
set estimate [open [file join $out_dir estimate.rpt] r]
if {![regexp {slack (-?[0-9.]+)} [read $estimate] -> estimate_slack]} {
  error "no path slack in estimate.rpt"
}
close $estimate
puts $summary [format "%-22s %.1f" estimate_slack_ps $estimate_slack]
puts $summary [format "%-22s %.1f" fanout_slack_ps [worst_slack -max]]
puts $summary [format "%-22s %.1f" fanout_tns_ps [total_negative_slack -max]]
close $summary
