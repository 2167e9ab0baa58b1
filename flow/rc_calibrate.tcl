source $env(TECH_DIR)/tech.tcl
source $env(BLOCK_DIR)/settings.tcl
source flow/stage.tcl

set routed [file join $env(BUILD_DIR) droute]
set output $env(RC_OUT)
read_libraries
read_def [file join $routed $env(DESIGN).def]

# One resistor per wire shape and vias kept apart, so that each resistor has the length and layer of its shape.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules -max_res 0 -no_merge_via_res

# extracted length, resistance and capacitance by layer, and by kind of net
set tech [ord::get_db_tech]
set block [ord::get_db_block]
foreach kind {SIGNAL CLOCK} {
  set length($kind) 0.0
  set ohms($kind) 0.0
  set capacitance($kind) 0.0
}
foreach net [$block getNets] {
  set kind [$net getSigType]
  set wire [$net getWire]
  if {$kind ni {SIGNAL CLOCK} || $wire eq "NULL"} {
    continue
  }
  foreach segment [$net getRSegs] {
    set id [$segment getShapeId]
    if {$id == 0} {
      continue
    }
    set shape [$wire getShape $id]
    if {![$shape isSegment]} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    set microns [ord::dbu_to_microns [expr {max([$shape getDX], [$shape getDY])}]]
    set resistance [$segment getResistance 0]
    set total [$segment getTotalCapacitance 0]
    foreach key [list $layer $kind] {
      if {![info exists length($key)]} {
        set length($key) 0.0
        set ohms($key) 0.0
        set capacitance($key) 0.0
      }
      set length($key) [expr {$length($key) + $microns}]
      set ohms($key) [expr {$ohms($key) + $resistance}]
      set capacitance($key) [expr {$capacitance($key) + $total}]
    }
  }
}

# Values are in the libraries' units, kohm and fF per micron. M1 and the vias keep the kit's values.
set channel [open $output w]
puts $channel "# written by flow/rc_calibrate.tcl from OpenRCX extraction of [file join $routed $env(DESIGN).def]; do not edit"
puts [format "%-6s %10s %10s %10s" layer length_um ohm/um fF/um]
foreach name [lrange $routing_stack 1 end] {
  if {![info exists length($name)] || $length($name) < 1000} {
    continue
  }
  set resistance [expr {$ohms($name) / $length($name)}]
  set per_micron [expr {$capacitance($name) / $length($name)}]
  puts [format "%-6s %10.0f %10.3f %10.4f" $name $length($name) $resistance $per_micron]
  puts $channel [format "set_layer_rc -layer %s -resistance %.5e -capacitance %.5e" $name [expr {$resistance / 1000.0}] $per_micron]
}

# Placement estimates have one value for each kind of net: the mean of its routed wire over all layers.
foreach kind {SIGNAL CLOCK} {
  if {$length($kind) <= 0} {
    puts "rc calibration: no routed [string tolower $kind] wire in $routed"
    exit 1
  }
  set resistance [expr {$ohms($kind) / $length($kind) / 1000.0}]
  set per_micron [expr {$capacitance($kind) / $length($kind)}]
  puts [format "%-6s %10.0f %10.3f %10.4f" [string tolower $kind] $length($kind) [expr {1000.0 * $resistance}] $per_micron]
  puts $channel [format "set_wire_rc -%s -resistance %.5e -capacitance %.5e" [string tolower $kind] $resistance $per_micron]
}
close $channel
puts "rc calibration written to $output"
