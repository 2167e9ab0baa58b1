source $env(TECH_DIR)/tech.tcl
source $env(BLOCK_DIR)/settings.tcl
source flow/stage.tcl
source flow/corners.tcl
set ::clock_tree_built 1
read_stage_corners droute

set routed [file join $env(BUILD_DIR) droute]
set folder [file join $env(BUILD_DIR) routed_eco]
file mkdir $folder

# extracted wires of the routed layout; the port budgets' reference register is picked on them
read_spef -corner slow [file join $routed $env(DESIGN).spef]
read_spef -corner fast [file join $routed $env(DESIGN).spef]
read_sdc $env(SDC)
read_spef -corner slow [file join $routed $env(DESIGN).spef]
read_spef -corner fast [file join $routed $env(DESIGN).spef]
report_slacks "routed"

# Hold cells on input paths are sized by estimates that read the fast corner's hold pessimistic, so some input
# paths carry more delay than hold needs and miss setup for it. Each hold cell on an input path under the setup
# target takes the next faster threshold of the same cell, which keeps its footprint and its routing, as long as
# the path's hold slack at the fast corner stays above the floor.
proc pin_slack {pin kind} {
  set slacks {}
  foreach edge {rise fall} {
    set value [get_property $pin slack_${kind}_$edge]
    if {$value ne "" && $value < 1e29} {
      lappend slacks $value
    }
  }
  return [tcl::mathfunc::min {*}$slacks]
}

proc faster_master {master tags} {
  if {![regexp {^(.*)_([A-Z]+)$} $master -> base tag]} {
    return ""
  }
  set index [lsearch -exact $tags $tag]
  if {$index < 0 || $index == [llength $tags] - 1} {
    return ""
  }
  return ${base}_[lindex $tags [expr {$index + 1}]]
}

set db [ord::get_db]
set block [ord::get_db_block]
set swapped {}
set kept 0
for {set pass 0} {$pass < [llength $eco_vt_order] - 1} {incr pass} {
foreach path [find_timing_paths -path_delay max -from [all_inputs -no_clocks] -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max $eco_input_setup_target] {
  set end [get_property $path endpoint]
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    if {![regexp {^(hold[0-9]+)/Y$} $name -> cell_name]} {
      continue
    }
    set inst [$block findInst $cell_name]
    set master [[$inst getMaster] getName]
    set faster [faster_master $master $eco_vt_order]
    if {$faster eq "" || [[$db findMaster $faster] getWidth] != [[$inst getMaster] getWidth]} {
      continue
    }
    unset_dont_touch [get_cells $cell_name]
    replace_cell [get_cells $cell_name] [get_lib_cells */$faster]
    if {[pin_slack $end min] < $eco_input_hold_floor} {
      replace_cell [get_cells $cell_name] [get_lib_cells */$master]
      incr kept
    } else {
      lappend swapped "$cell_name $master $faster"
    }
    set_dont_touch [get_cells $cell_name]
  }
}
}
puts "eco: [llength $swapped] hold cells on input paths swapped to a faster threshold, $kept kept for hold"
set channel [open [file join $folder eco_cells.txt] w]
puts $channel [join $swapped \n]
close $channel
report_slacks "after the threshold swaps"

# checks and views of the changed layout, as the detailed-route stage writes them
check_placement -verbose
detailed_route -check_only -output_drc [file join $folder drc_check.rpt]
set channel [open [file join $folder drc_check.rpt]]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "router violations: $violations"
set antennas [check_antennas -report_file [file join $folder antenna.rpt]]
puts "antenna violations: $antennas"

write_db [file join $folder $env(DESIGN).odb]
write_def [file join $folder $env(DESIGN).def]
write_verilog [file join $folder $env(DESIGN).v]

extract_parasitics -ext_model_file $rcx_rules
write_spef [file join $folder $env(DESIGN).spef]
read_spef [file join $folder $env(DESIGN).spef]
read_sdc $env(SDC)
read_spef [file join $folder $env(DESIGN).spef]
report_slacks "extracted"
write_timing_reports $folder
write_endpoint_slacks [file join $folder endpoint_slack.txt]
report_design_area
