source $env(TECH_DIR)/tech.tcl
source $env(BLOCK_DIR)/settings.tcl
source flow/stage.tcl

set checked_layers {M2 M3 M4 M5 M6 M7}
set limit_pct 5.0

set routed_def $env(ROUTED_DEF)
foreach path [list $routed_def $rcx_rules] {
  if {![file exists $path]} {
    puts "FAIL rc_correlation: $path does not exist"
    exit 1
  }
}

# the pre-route estimate as the flow sets it
read_libraries
read_def $routed_def
read_constraints
if {[info exists env(FAULTS)]} {
  source $env(FAULTS)
}

# One resistor per wire shape and vias kept apart, so that each resistor's length and layer are those of its
# shape. Merged resistors cover several shapes or vias, and the figures per micron come out too high.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules -max_res 0 -no_merge_via_res

# extracted length, resistance and capacitance of routed wire by layer
set tech [ord::get_db_tech]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    set length([$layer getName]) 0.0
    set ohms([$layer getName]) 0.0
    set capacitance([$layer getName]) 0.0
  }
}
set nets 0
foreach net [[ord::get_db_block] getNets] {
  set wire [$net getWire]
  if {[$net getSigType] ni {SIGNAL CLOCK} || $wire eq "NULL"} {
    continue
  }
  incr nets
  set seen {}
  foreach segment [$net getRSegs] {
    set id [$segment getShapeId]
    if {$id == 0} {
      continue
    }
    set shape [$wire getShape $id]
    if {![$shape isSegment]} {
      continue
    }
    if {[dict exists $seen $id]} {
      puts "FAIL rc_correlation: shape $id of [$net getName] has several resistors"
      exit 1
    }
    dict set seen $id 1
    set layer [[$shape getTechLayer] getName]
    set length($layer) [expr {$length($layer) + [ord::dbu_to_microns [expr {max([$shape getDX], [$shape getDY])}]]}]
    set ohms($layer) [expr {$ohms($layer) + [$segment getResistance 0]}]
    set capacitance($layer) [expr {$capacitance($layer) + [$segment getTotalCapacitance 0]}]
  }
}

if {$nets == 0} {
  puts "FAIL rc_correlation: no routed signal net in $routed_def"
  exit 1
}

# comparison by layer
set failed {}
puts [format "%-6s %10s %10s %10s %7s %10s %10s %7s" layer length_um est_ohm/um rcx_ohm/um diff est_fF/um rcx_fF/um diff]
foreach name $checked_layers {
  if {![info exists length($name)] || $length($name) <= 0} {
    lappend failed "$name has no routed wire"
    continue
  }
  set layer [$tech findLayer $name]
  set microns $length($name)
  set estimate_r [expr {[est::layer_resistance $layer [sta::cmd_scene]] * 1e-6}]
  set estimate_c [expr {[est::layer_capacitance $layer [sta::cmd_scene]] * 1e9}]
  set extracted_r [expr {$ohms($name) / $microns}]
  set extracted_c [expr {$capacitance($name) / $microns}]
  set diff_r [expr {100.0 * ($estimate_r / $extracted_r - 1)}]
  set diff_c [expr {100.0 * ($estimate_c / $extracted_c - 1)}]
  puts [format "%-6s %10.0f %10.3f %10.3f %+6.1f%% %10.4f %10.4f %+6.1f%%" $name $microns $estimate_r $extracted_r $diff_r $estimate_c $extracted_c $diff_c]
  if {abs($diff_r) > $limit_pct} {
    lappend failed [format "%s resistance %+.1f%%" $name $diff_r]
  }
  if {abs($diff_c) > $limit_pct} {
    lappend failed [format "%s capacitance %+.1f%%" $name $diff_c]
  }
}

# the placement estimate has one value for all signal layers; shown, not judged
set total_um 0
set total_ohms 0
set total_capacitance 0
foreach name [array names length] {
  set total_um [expr {$total_um + $length($name)}]
  set total_ohms [expr {$total_ohms + $ohms($name)}]
  set total_capacitance [expr {$total_capacitance + $capacitance($name)}]
}
puts [format "placement estimate %.3f ohm/um %.4f fF/um, extracted mean over all layers %.3f ohm/um %.4f fF/um (not judged)" \
  [expr {[est::wire_signal_resistance [sta::cmd_scene]] * 1e-6}] [expr {[est::wire_signal_capacitance [sta::cmd_scene]] * 1e9}] \
  [expr {$total_ohms / $total_um}] [expr {$total_capacitance / $total_um}]]

set summary "$nets routed nets of $routed_def, estimate from $rc_script and $rc_layers, extraction by $rcx_rules, limit $limit_pct%"
if {[llength $failed]} {
  puts "FAIL rc_correlation: [join $failed {, }] ($summary)"
  exit 1
}
puts "PASS rc_correlation: R and C of [join $checked_layers {, }] within $limit_pct% ($summary)"
