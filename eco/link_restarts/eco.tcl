# Release 1.1 on release 1.0's routed layout: the ninth error counter, LINK_RESTARTS at ring address 0x18,
# counting the receive link's restarts. The gates below implement the RTL patch of this folder on the nets of
# release 1.0's registers; equivalence with the patched RTL is proved by the sign-off of the ECO.
source build/tech/tech.tcl
source blocks/$env(DESIGN)/settings.tcl
source flow/stage.tcl
source flow/corners.tcl
set ::clock_tree_built 1

set folder [file join $env(ECO_DIR) droute]
file mkdir $folder

read_stage_corners droute
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
remove_fillers
global_route -start_incremental

set start_cells [$block getInsts]
set new_cells {}
set touched_nets {}

proc register {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no register $name in release 1.0's layout"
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

# a new cell whose output drives a new net named after it; inputs are pin and net pairs
set new_nets {}
proc gate {name master inputs {output Y} {net_name ""}} {
  global db block new_cells new_nets
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    error "no cell $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  lappend new_cells $inst
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  if {$net_name eq ""} {
    set net_name "${name}_y"
  }
  set net [odb::dbNet_create $block $net_name]
  lappend new_nets $net
  [$inst findITerm $output] connect $net
  return $net
}

set inv INVx1_ASAP7_75t_R
set and2 AND2x2_ASAP7_75t_R
set and3 AND3x1_ASAP7_75t_R
set and4 AND4x1_ASAP7_75t_R
set or2 OR2x2_ASAP7_75t_R
set or3 OR3x1_ASAP7_75t_R
set or4 OR4x1_ASAP7_75t_R
set nor2 NOR2x1_ASAP7_75t_R
set nor3 NOR3x1_ASAP7_75t_R
set xor2 XOR2x2_ASAP7_75t_R
set flop SDFHx1_ASAP7_75t_R

# The flip-flops have only an inverted output, so each register below is used through its QN net. Names keep
# the database's escaped brackets, as a bracket alone would read as a bus index in the netlist and parasitics.
set rx_reset [pin_net [register {rst_rx_q$_DFF_P_}] QN]
set regs_reset [pin_net [register {rst_regs_q$_DFF_P_}] QN]
set crc_event [register {u_rx_link.ev_crc_err$_SDFF_PP0_}]

# restart event: an init request with a good CRC while the link is up, registered like the other events;
# the D input of ev_crc_err is the CRC error gated by the unit's reset
set up_flag [gate eco_lr_up_flag $inv [list A [pin_net [register {u_rx_link.check_up_flag$_DFF_P_}] QN]]]
set good_check [gate eco_lr_good_check $nor3 [list \
  A $rx_reset \
  B [pin_net $crc_event D] \
  C [pin_net [register {u_rx_link.check_valid$_SDFF_PP0_}] QN]]]
set init_while_up [gate eco_lr_init_while_up $nor3 [list \
  A [pin_net [register {u_rx_link.check_is_init$_DFF_P_}] QN] \
  B $up_flag \
  C [pin_net [register {u_rx_link.link_up$_SDFF_PP0_}] QN]]]
set restart_next [gate eco_lr_restart $and2 [list A $good_check B $init_while_up]]
set restart_flop {u_rx_link.ev_link_restart$_SDFF_PP0_}
set restart [gate $restart_flop $flop [list D $restart_next CLK [pin_net $crc_event CLK]] QN eco_lr_restart_qn]

# access to address 0x18
set request [gate eco_lr_request $inv [list A [pin_net [register {u_regs.u_req_sync.stage2$_SDFF_PP0_}] QN]]]
set access [gate eco_lr_access $and2 [list A $request B [pin_net [register {u_regs.req_seen$_SDFF_PP0_}] QN]]]
for {set bit 0} {$bit < 8} {incr bit} {
  set address($bit) [pin_net [register "u_ring_node.ring_addr\\\[$bit\\\]\$_DFFE_PP_"] QN]
}
set read [pin_net [register {u_ring_node.ring_write$_DFFE_PP_}] QN]
set high_zero [gate eco_lr_high_zero $and3 [list A $address(7) B $address(6) C $address(5)]]
set low_zero [gate eco_lr_low_zero $and3 [list A $address(2) B $address(1) C $address(0)]]
set middle_one [gate eco_lr_middle_one $nor2 [list A $address(4) B $address(3)]]
set hit [gate eco_lr_hit $and4 [list A $access B $high_zero C $low_zero D $middle_one]]
set write [gate eco_lr_write $inv [list A $read]]
set clear [gate eco_lr_clear $and2 [list A $hit B $write]]
set keep [gate eco_lr_keep $nor2 [list A $regs_reset B $clear]]
set read_hit [gate eco_lr_read_hit $and2 [list A $hit B $read]]
set no_read [gate eco_lr_no_read $inv [list A $read_hit]]

# counter: the flops are created first, so that the increment logic can use their outputs
for {set bit 0} {$bit < 16} {incr bit} {
  set name "u_regs.counter\\\[8\\\]\\\[$bit\\\]\$_SDFFE_PP0P_"
  set clock [pin_net [register "u_regs.counter\\\[7\\\]\\\[$bit\\\]\$_SDFFE_PP0P_"] CLK]
  set count($bit) [gate $name $flop [list CLK $clock] QN eco_lr_count_qn$bit]
  set counter_flop($bit) [$block findInst $name]
}

# The carry runs inverted (carry_n) and looks ahead by groups of four bits: a bit's carry is low when the
# restart event is set, the counter is not full and every lower bit is 1.
for {set group 0} {$group < 4} {incr group} {
  set base [expr {4 * $group}]
  set zero($group) [gate eco_lr_zero$group $or4 [list A $count($base) B $count([expr {$base + 1}]) \
    C $count([expr {$base + 2}]) D $count([expr {$base + 3}])]]
}
set not_full [gate eco_lr_not_full $or4 [list A $zero(0) B $zero(1) C $zero(2) D $zero(3)]]
set full [gate eco_lr_full $inv [list A $not_full]]
set group_carry_n(0) [gate eco_lr_carry0 $or2 [list A $restart B $full]]
set group_carry_n(1) [gate eco_lr_carry4 $or2 [list A $group_carry_n(0) B $zero(0)]]
set group_carry_n(2) [gate eco_lr_carry8 $or3 [list A $group_carry_n(0) B $zero(0) C $zero(1)]]
set group_carry_n(3) [gate eco_lr_carry12 $or4 [list A $group_carry_n(0) B $zero(0) C $zero(1) D $zero(2)]]
for {set group 0} {$group < 4} {incr group} {
  set base [expr {4 * $group}]
  set carry_n($base) $group_carry_n($group)
  set carry_n([expr {$base + 1}]) [gate eco_lr_carry[expr {$base + 1}] $or2 [list A $group_carry_n($group) \
    B $count($base)]]
  set carry_n([expr {$base + 2}]) [gate eco_lr_carry[expr {$base + 2}] $or3 [list A $group_carry_n($group) \
    B $count($base) C $count([expr {$base + 1}])]]
  set carry_n([expr {$base + 3}]) [gate eco_lr_carry[expr {$base + 3}] $or4 [list A $group_carry_n($group) \
    B $count($base) C $count([expr {$base + 1}]) D $count([expr {$base + 2}])]]
}
for {set bit 0} {$bit < 16} {incr bit} {
  set sum [gate eco_lr_sum$bit $xor2 [list A $count($bit) B $carry_n($bit)]]
  set next [gate eco_lr_next$bit $and2 [list A $keep B $sum]]
  [$counter_flop($bit) findITerm D] connect $next
}

# read value: address 0x18 reads 0 in release 1.0, so the counter is ORed into the held read data's input,
# which already holds its value while there is no access
for {set bit 0} {$bit < 16} {incr bit} {
  set held [register "u_regs.rdata_low\\\[$bit\\\]\$_DFFE_PP_"]
  set value [pin_net $held D]
  set term [gate eco_lr_read$bit $nor2 [list A $no_read B $count($bit)]]
  [$held findITerm D] disconnect
  set input [gate eco_lr_rdata$bit $or2 [list A $value B $term]]
  [$held findITerm D] connect $input
}
puts "eco cells: [llength $new_cells]"

# first places: each new cell at the mean of the cells it connects to, clock and scan enable left out,
# repeated so that cells between new cells settle between their old neighbours
proc neighbours {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm getMTerm] eq "NULL"} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend result [$other getInst]
      }
    }
  }
  return $result
}

foreach inst $new_cells {
  set is_new($inst) 1
  set links($inst) [neighbours $inst]
}
foreach inst $new_cells {
  set x 0
  set y 0
  set n 0
  foreach other $links($inst) {
    if {![info exists is_new($other)]} {
      lassign [$other getLocation] ox oy
      set x [expr {$x + $ox}]
      set y [expr {$y + $oy}]
      incr n
    }
  }
  if {$n > 0} {
    set place($inst) [list [expr {$x / $n}] [expr {$y / $n}]]
  }
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $new_cells {
    set x 0
    set y 0
    set n 0
    foreach other $links($inst) {
      if {[info exists is_new($other)]} {
        if {![info exists place($other)]} {
          continue
        }
        lassign $place($other) ox oy
      } else {
        lassign [$other getLocation] ox oy
      }
      set x [expr {$x + $ox}]
      set y [expr {$y + $oy}]
      incr n
    }
    if {$n > 0} {
      set place($inst) [list [expr {$x / $n}] [expr {$y / $n}]]
    }
  }
}
foreach inst $new_cells {
  if {![info exists place($inst)]} {
    error "no place found for [$inst getName]"
  }
  $inst setLocation {*}$place($inst)
  $inst setPlacementStatus PLACED
}

# scan: the core chains, traced from their inputs through hold cells, buffers and inverters
proc scan_next {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 12 && [llength $frontier]} {incr depth} {
    set following {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          return $inst
        }
        if {[string match HB* $master] || [string match BUF* $master] || [string match INV* $master]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend following $output
          }
        }
      }
    }
    set frontier $following
  }
  return ""
}

set chain_count $scan_core_chains
for {set index 0} {$index < $chain_count} {incr index} {
  set net [[$block findBTerm "$scan_input_bus\[$index\]"] getNet]
  set length 0
  while {[set inst [scan_next $net]] ne ""} {
    if {[info exists chain_of($inst)]} {
      error "scan chain $index loops at [$inst getName]"
    }
    set chain_of($inst) $index
    incr length
    set net [pin_net $inst QN]
  }
  set chain_length($index) $length
  set chain_added($index) 0
}
set lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
  lappend lengths $chain_length($index)
}
puts "core chains before: $lengths"

# each new flop goes ahead of the nearest flop of a core chain that has fewer than scan_added_limit new ones,
# so that the chains stay within a few flops of each other
set scan_added_limit 2
set new_flops {}
foreach inst $new_cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend new_flops [$inst getName]
  }
}
set chain_flops [lsort [lmap inst [array names chain_of] {$inst getName}]]
foreach name [lsort $new_flops] {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach candidate_name $chain_flops {
    set candidate [$block findInst $candidate_name]
    if {$chain_added($chain_of($candidate)) >= $scan_added_limit || [info exists taken($candidate_name)]} {
      continue
    }
    lassign [$candidate getLocation] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no chain has room for $name"
  }
  set taken([$best getName]) 1
  set index $chain_of($best)
  incr chain_added($index)
  set scan_input [pin_net $best SI]
  set scan_enable [pin_net $best SE]
  [$best findITerm SI] disconnect
  [$inst findITerm SI] connect $scan_input
  [$inst findITerm SE] connect $scan_enable
  [$best findITerm SI] connect [pin_net $inst QN]
  touch $scan_input
  touch $scan_enable
  puts [format "scan: %s ahead of %s on chain %d, %.1f um away" [$inst getName] [$best getName] $index \
    [expr {double($best_distance) / $dbu}]]
}
set lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
  lappend lengths [expr {$chain_length($index) + $chain_added($index)}]
}
puts "core chains after: $lengths"

# legal places for the new cells alone: release 1.0's cells are locked while the placer runs
proc place_new_cells {} {
  global block start_cells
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

# repair of the new and touched paths only: every other cell and net of release 1.0 is kept as it is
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

# after repair, only what release 1.0 kept and the hold cells stay marked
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
keep_release_cells
unset_dont_use $hold_cells
set eco_setup_margin 10
set eco_hold_margin 3

estimate_parasitics -global_routing
report_slacks "eco, global route"
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
place_new_cells
global_route -end_incremental
release_kept_cells
estimate_parasitics -global_routing
report_slacks "eco, global route, after repair"

# endpoints of the new and touched paths at both corners
proc report_eco_paths {label} {
  global new_cells
  set worst_setup 1e9
  set worst_hold 1e9
  foreach inst $new_cells {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    foreach pin {D SI} {
      set path [get_full_name [get_pins "[$inst getName]/$pin"]]
      set setup [get_property [get_pins $path] slack_max]
      set hold [get_property [get_pins $path] slack_min]
      set worst_setup [expr {min($worst_setup, $setup)}]
      set worst_hold [expr {min($worst_hold, $hold)}]
    }
  }
  puts [format "%s: new flops setup %.1f, hold %.1f ps" $label $worst_setup $worst_hold]
}
report_eco_paths "eco, global route"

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
set added {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![info exists start([$inst getName])] && ![string match FILLER* $master]} {
    lappend added $master
  }
}
set names {}
foreach inst [$block getInsts] {
  if {![info exists start([$inst getName])] && ![string match FILLER* [[$inst getMaster] getName]]} {
    lappend names [$inst getName]
  }
}
set channel [open [file join $folder eco_cells.txt] w]
puts $channel [join [lsort $names] "\n"]
close $channel
puts "eco cells added: [llength $added]"
foreach master [lsort -unique $added] {
  puts [format "  %-28s %d" $master [llength [lsearch -all $added $master]]]
}
