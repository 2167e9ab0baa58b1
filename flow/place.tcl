source $env(TECH_DIR)/tech.tcl
source $env(BLOCK_DIR)/settings.tcl
source flow/stage.tcl
source flow/corners.tcl
read_stage_corners gplace

# buffers and inverters of the scan enable's tree
proc scan_enable_tree {} {
  global scan_enable_port
  set cells {}
  set nets [list [[[ord::get_db_block] findBTerm $scan_enable_port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      lappend cells [$inst getName]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $cells
}

# Clocks are ideal until the tree is built. The tree's skew and the derate on its latency are taken into the
# setup uncertainty, and the clock gates, which sit higher in the tree than the registers they gate, see their
# clock early. The tree stage reads the constraints again.
set_clock_uncertainty -setup $place_setup_uncertainty [get_clocks $place_clock]
set_clock_latency 0 [all_registers -edge_triggered -clock_pins]
set clock_gates [get_cells -hierarchical -filter "ref_name == $clock_gate"]
if {[llength $clock_gates]} {
  set_clock_latency -$place_clock_gate_advance [get_pins -of_objects $clock_gates -filter "name == CLK"]
}

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
estimate_parasitics -placement

set folder [file join $env(BUILD_DIR) place]
file mkdir $folder

# Input ports count their budget from a register's derated clock once the tree is built, so at the fast corner
# their data arrives early against a port register's late clock. Their minimum delay models that here, so that
# hold repair below puts in now the hold cells that the tree will need on them, and on macro inputs, whose hold
# needs them anyway. Paths between registers wait for the tree.
if {[llength $place_input_hold_ports]} {
  set_input_delay -clock $place_clock -min -$place_input_hold_advance [get_ports $place_input_hold_ports]
}

# Setup on an input path sees the derate on the whole latency of the reference register and of its own
# register, with no common path to take back, so the registers that inputs reach get more setup uncertainty.
set input_clock_pins {}
foreach path [find_timing_paths -path_delay max -from [all_inputs -no_clocks] -group_path_count 100000 -endpoint_path_count 1] {
  set end [get_property $path endpoint]
  set clock_pin [get_property $path endpoint_clock_pin]
  if {$clock_pin ne ""} {
    lappend input_clock_pins $clock_pin
  }
}
set input_clock_pins [lsort -unique $input_clock_pins]
set_clock_uncertainty -setup [expr {$place_setup_uncertainty + $place_input_setup_advance}] $input_clock_pins
puts "input registers: [llength $input_clock_pins] clock pins with [expr {$place_setup_uncertainty + $place_input_setup_advance}] ps of setup uncertainty"

# Clock gates whose enable comes straight from an input port see their clock far ahead of the port budget's
# reference register, so they take the fastest threshold of the set, whose setup time is shorter.
set block [ord::get_db_block]
foreach fast_tag {SL L R} {
  if {$fast_tag in $vt_tags} {
    break
  }
}
foreach name $fast_clock_gates {
  set inst [$block findInst $name]
  set master [regsub {_[A-Z]+$} [[$inst getMaster] getName] _$fast_tag]
  $inst swapMaster [[ord::get_db] findMaster $master]
}

# port buffers, then slew, capacitance and fanout repair, the scan enable's tree among them
buffer_ports
set_max_fanout $max_fanout [current_design]
# The functional constraints hold the scan enable constant, and repair then sees no slew on its tree, which the
# shift mode times. A block may free the enable for this repair and give it a slew margin, in percent. Its tree
# is then kept from setup repair, which would size it down for area.
if {[info exists place_scan_enable_slew_margin]} {
  unset_case_analysis [get_ports $scan_enable_port]
  repair_design -slew_margin $place_scan_enable_slew_margin
  set_case_analysis 0 [get_ports $scan_enable_port]
  set_dont_touch [get_cells [scan_enable_tree]]
} else {
  repair_design
}

# Hold repair buffers a path at its first net, so a hold cell for another load of such a gate's enable would
# delay the enable too. The enable's other loads move behind a buffer of their own, and the nets from the port
# to the enable are kept as they are, so that hold repair works behind that buffer.
foreach name $fast_clock_gates {
  set gate [$block findInst $name]
  set net [[$gate findITerm ENA] getNet]
  set others {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $gate} {
      lappend others [get_pins "[get_full_name [get_cells [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]"]
    }
  }
  if {[llength $others]} {
    insert_buffer -load_pins $others -buffer_cell [lindex $hold_cells 0] -buffer_name enable_side -net_name enable_side
  }
  set kept [list [$net getName]]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set inputs [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
    lappend kept [$net getName]
  }
  set_dont_touch [get_nets $kept]
  puts "clock gate $name: [llength $others] other loads moved, nets kept: $kept"
}

detailed_placement
estimate_parasitics -placement

# The paths that miss before setup repair are kept for the RTL's owners. Repair may
# rebuild cones of logic, which sizing alone cannot replace on these paths.
report_worst_slack -max
report_tns
report_failing_paths -format tsv -file [file join $folder failing_before_repair.tsv]
repair_timing -setup -setup_margin $place_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $place_hold_margin
keep_hold_buffers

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

# Slacks for the later stages are timed on a trial global route, whose wires come closer to the routed
# ones than the placement estimate does.
global_route
estimate_parasitics -global_routing

# Setup repair after the tree removed buffers of the scan enable's tree, which func timing does not see, and
# merged their loads past the fanout limit that the shift mode needs. The tree is kept as placed.
if {$scan_enable_port ne ""} {
  set scan_enable_buffers [scan_enable_tree]
  set_dont_touch [get_cells $scan_enable_buffers]
  puts "$scan_enable_port tree: [llength $scan_enable_buffers] buffers kept"
}

write_stage place
