# Change B of the grade's credit loop on release 2.0's routed layout: the credit counters of the transmit link
# leave reset with a grant of 37 command and 29 data credits instead of 36 and 28. Only bit 0 of each counter changes its reset
# value, from 0 to 1, so its D input is ORed with the link reset, which is active when the tx unit's reset
# register or the link-up register is low. Equivalence with the patched RTL is proved by the sign-off.
source $env(TECH_DIR)/tech.tcl
source $env(BLOCK_DIR)/settings.tcl
source flow/stage.tcl
source flow/corners.tcl
set ::clock_tree_built 1

set folder [file join $env(ECO_DIR) pools]
file mkdir $folder

read_stage_corners routed_eco
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
remove_fillers
global_route -start_incremental

set start_cells [$block getInsts]
set new_cells {}
set new_nets {}
set touched_nets {}

proc register {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no register $name in release 2.0's layout"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc touch {net} {
  global touched_nets new_nets
  if {[lsearch -exact $new_nets $net] < 0 && [lsearch -exact $touched_nets $net] < 0} {
    lappend touched_nets $net
  }
}

# the flip-flops have only QN, which is high while the register holds 0
set unit_reset [pin_net [register {rst_tx_q$_DFF_P_}] QN]
set link_down [pin_net [register {u_rx_link.link_up$_SDFF_PP0_}] QN]

# bit 0 of each counter: D or link reset, placed at its flip-flop
set or3 [$db findMaster OR3x1_ASAP7_75t_R]
foreach {kind name} {cmd {u_tx_link.cmd_credits_due[0]$_SDFF_PP0_} data {u_tx_link.data_credits_due[0]$_SDFF_PP0_}} {
  set flop [register [string map {[ \\[ ] \\]} $name]]
  set next [pin_net $flop D]
  set gate [odb::dbInst_create $block $or3 eco_pools_${kind}_reset]
  lappend new_cells $gate
  set net [odb::dbNet_create $block eco_pools_${kind}_reset_y]
  lappend new_nets $net
  [$flop findITerm D] disconnect
  [$gate findITerm A] connect $next
  [$gate findITerm B] connect $unit_reset
  [$gate findITerm C] connect $link_down
  [$gate findITerm Y] connect $net
  [$flop findITerm D] connect $net
  foreach touched [list $next $unit_reset $link_down] {
    touch $touched
  }
  $gate setLocation {*}[$flop getLocation]
  $gate setPlacementStatus PLACED
}
puts "eco cells: [llength $new_cells]"

# legal places for the new cells alone: release 2.0's cells are locked while the placer runs
proc place_new_cells {} {
  global start_cells
  foreach inst $start_cells {
    set status([$inst getName]) [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $start_cells {
    $inst setPlacementStatus $status([$inst getName])
  }
  check_placement
}
place_new_cells

# the nets whose pins changed lose their wires and are routed again
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco nets: [llength $new_nets] new, [llength $touched_nets] touched"
global_route -end_incremental

# repair of the new and touched paths only: every other cell and net of release 2.0 is kept as it is
proc keep_release_cells {} {
  global block start_cells new_nets touched_nets kept_before
  foreach net [concat $new_nets $touched_nets] {
    set free([$net getName]) 1
  }
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      set kept_before(net,[$net getName]) 1
    }
    if {![info exists free([$net getName])] && [$net getSigType] in {SIGNAL CLOCK SCAN RESET}} {
      $net setDoNotTouch 1
    }
  }
  foreach inst $start_cells {
    if {[$inst isDoNotTouch]} {
      set kept_before(inst,[$inst getName]) 1
    }
    $inst setDoNotTouch 1
  }
}

proc release_kept_cells {} {
  global block kept_before
  foreach net [$block getNets] {
    if {[$net isDoNotTouch] && ![info exists kept_before(net,[$net getName])]} {
      $net setDoNotTouch 0
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] && ![info exists kept_before(inst,[$inst getName])]} {
      $inst setDoNotTouch 0
    }
  }
  keep_hold_buffers
}

# endpoints of the changed registers at both corners
proc report_eco_paths {label} {
  set worst_setup 1e9
  set worst_hold 1e9
  foreach name {u_tx_link.cmd_credits_due[0]$_SDFF_PP0_ u_tx_link.data_credits_due[0]$_SDFF_PP0_} {
    set pin [get_pins "[string map {[ \\[ ] \\]} $name]/D"]
    set worst_setup [expr {min($worst_setup, [get_property $pin slack_max])}]
    set worst_hold [expr {min($worst_hold, [get_property $pin slack_min])}]
  }
  puts [format "%s: changed registers setup %.1f, hold %.1f ps" $label $worst_setup $worst_hold]
}

keep_release_cells
unset_dont_use $hold_cells
set eco_setup_margin 10
set eco_hold_margin 3

estimate_parasitics -global_routing
report_slacks "eco, global route"
report_eco_paths "eco, global route"
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
place_new_cells
global_route -end_incremental
release_kept_cells
estimate_parasitics -global_routing
report_slacks "eco, global route, after repair"
report_eco_paths "eco, global route, after repair"

detailed_route -output_drc [file join $folder drc.rpt] \
  -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max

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

write_db [file join $folder $env(DESIGN).odb]
write_def [file join $folder $env(DESIGN).def]
write_verilog [file join $folder $env(DESIGN).v]

extract_parasitics -ext_model_file $rcx_rules
write_spef [file join $folder $env(DESIGN).spef]
read_spef [file join $folder $env(DESIGN).spef]
read_sdc $env(SDC)
read_spef [file join $folder $env(DESIGN).spef]
report_slacks "extracted"
report_eco_paths "extracted"
write_timing_reports $folder
write_endpoint_slacks [file join $folder endpoint_slack.txt]
report_design_area

# cells of the ECO by kind
foreach inst $start_cells {
  set start([$inst getName]) 1
}
set names {}
set added {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![info exists start([$inst getName])] && ![string match FILLER* $master]} {
    lappend names [$inst getName]
    lappend added $master
  }
}
set channel [open [file join $folder eco_cells.txt] w]
puts $channel [join [lsort $names] "\n"]
close $channel
puts "eco cells added: [llength $added]"
foreach master [lsort -unique $added] {
  puts [format "  %-28s %d" $master [llength [lsearch -all $added $master]]]
}
