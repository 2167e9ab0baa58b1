source $env(TECH_DIR)/tech.tcl
source $env(BLOCK_DIR)/settings.tcl
source flow/stage.tcl

proc fail {message} {
  puts "FAIL port_register_clocks: $message"
  exit 1
}

set layout_def $env(LAYOUT_DEF)
set corner $env(CORNER)
set window_ps [expr {[info exists env(WINDOW_PS)] ? $env(WINDOW_PS) : 20.0}]
set expected [expr {[info exists env(PORT_REGISTERS)] ? $env(PORT_REGISTERS) : 1026}]
set port_patterns [expr {[info exists env(PORTS)] ? $env(PORTS) : {phy_rx_flit[*] phy_rx_valid phy_tx_flit[*] phy_tx_valid}}]
set spef [expr {[info exists env(SPEF)] ? $env(SPEF) : ""}]
if {$corner ni {slow fast}} {
  fail "corner '$corner' is neither slow nor fast"
}
foreach path [concat $layout_def $env(SDC) $spef] {
  if {![file exists $path]} {
    fail "$path does not exist"
  }
}

# Each corner is timed in a session of its own, because the arrivals of two loaded corners mix in the reports.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [set lib_$corner] {
  read_liberty $lib
}
read_def $layout_def
read_constraints
if {[info exists env(FAULTS)]} {
  source $env(FAULTS)
}

# The final layout is timed with the routed stage's parasitics, and the clock-tree layout with the estimate on a
# trial global route, as at the end of that stage.
if {$spef ne ""} {
  read_spef $spef
  set wires "parasitics of $spef"
} else {
  set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
  global_route
  estimate_parasitics -global_routing
  set wires "estimate on a global route"
}
set_propagated_clock [all_clocks]

# port registers, traced through buffers and inverters
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

proc is_repeater {cell} {
  expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}
}

# The timer gives no net for a top-level port, so it is taken from the database.
proc port_net {port} {
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "port [get_full_name $port] has no net"
  }
  sta::find_net [[$bterm getNet] getName]
}

proc register_behind_output {port} {
  global registers
  set net [port_net $port]
  for {set depth 0} {$depth < 32} {incr depth} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      fail "[get_full_name $port]: net [get_full_name $net] has [llength $drivers] drivers"
    }
    set cell [get_cells -of_objects $drivers]
    if {[dict exists $registers [get_full_name $cell]]} {
      return $cell
    }
    if {![is_repeater $cell]} {
      fail "[get_full_name $port]: [get_full_name $cell] ([get_property $cell ref_name]) drives the port and is neither a register, buffer nor inverter"
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  fail "[get_full_name $port]: no register within 32 cells of the port"
}

proc register_behind_input {port} {
  global registers
  set found {}
  set nets [list [port_net $port]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[dict exists $registers [get_full_name $cell]]} {
        if {[get_property $pin lib_pin_name] eq "D" && [get_full_name $cell] ni $found} {
          lappend found [get_full_name $cell]
        }
      } elseif {[is_repeater $cell]} {
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
  }
  if {[llength $found] != 1} {
    fail "[get_full_name $port] reaches the D pin of [llength $found] registers through buffers and inverters"
  }
  get_cells $found
}

set clock_pins {}
foreach port [get_ports $port_patterns] {
  if {[get_property $port direction] eq "output"} {
    set cell [register_behind_output $port]
  } else {
    set cell [register_behind_input $port]
  }
  set clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"]
  if {[llength $clock_pin] != 1} {
    fail "[get_full_name $cell] has [llength $clock_pin] clock pins"
  }
  lappend clock_pins [list [get_full_name $port] [get_full_name $cell] $clock_pin]
}
if {[llength $clock_pins] != $expected} {
  fail "[llength $clock_pins] port registers found in $layout_def, $expected expected"
}

# Each arrival is taken midway between early and late, so that the derates, which spread the two by about a
# tenth of the latency at every register alike, do not count as skew.
set arrivals {}
foreach entry $clock_pins {
  lassign $entry port name pin
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
    fail "no clock arrives at [get_full_name $pin] ($port)"
  }
  lappend arrivals [list $port $name [expr {($early + $late) / 2.0}]]
}
set total 0.0
foreach entry $arrivals {
  set total [expr {$total + [lindex $entry 2]}]
}
set mean [expr {$total / [llength $arrivals]}]

set outside {}
set worst {}
set worst_gap -1
foreach entry $arrivals {
  lassign $entry port name arrival
  set gap [expr {$arrival - $mean}]
  if {abs($gap) > $worst_gap} {
    set worst_gap [expr {abs($gap)}]
    set worst $entry
  }
  if {abs($gap) > $window_ps} {
    lappend outside [list $port $name $arrival $gap]
  }
}
set ranked [lsort -real [lmap entry $arrivals {lindex $entry 2}]]

puts [format "port_register_clocks: %d port registers of %s at %s, %s" [llength $arrivals] $layout_def $corner $wires]
puts [format "  arrival: mean %.1f ps, earliest %.1f ps, latest %.1f ps" $mean [lindex $ranked 0] [lindex $ranked end]]
puts [format "  worst deviation from the mean: %+.1f ps at %s (%s), window %.1f ps" \
  [expr {[lindex $worst 2] - $mean}] [lindex $worst 1] [lindex $worst 0] $window_ps]
foreach entry [lrange [lsort -real -decreasing -index 3 [lmap entry $outside {lreplace $entry 3 3 [expr {abs([lindex $entry 3])}]}]] 0 9] {
  lassign $entry port name arrival
  puts [format "  outside the window: %s (%s) %.1f ps, %+.1f ps from the mean" $name $port $arrival [expr {$arrival - $mean}]]
}
if {[llength $outside]} {
  fail [format "%d of %d port registers more than %.1f ps from the mean arrival at %s" [llength $outside] [llength $arrivals] $window_ps $corner]
}
puts [format "PASS port_register_clocks: %d port registers within %.1f ps of the mean arrival %.1f ps at %s" \
  [llength $arrivals] $window_ps $mean $corner]
