source $env(TECH_DIR)/tech.tcl

set corner $env(MODEL_CORNER)
set session $env(MODEL_SESSION)
set out_dir $env(MODEL_OUT)
set sdc $env(VIEW_SDC)
file mkdir $out_dir

# A view that differs from the flat block by more than this, on any arc of any port, fails. Both are timed
# by the timer that wrote the view, on the same parasitics, so what is left is interpolation in the
# view's tables (a clock-to-output at the 5 fF load lies between table points at 2.88 and 23.04 fF) and
# rounding to 0.01 ps.
set tolerance_ps 1.0

# port groups, the first pattern that matches a port wins
set port_groups {
  resets {rst_n ring_rst_n}
  phy_rx {phy_rx_*}
  phy_tx {phy_tx_*}
  mc_cmd {mc_cmd_*}
  mc_rsp {mc_rsp_*}
  ring {ring_*}
  scan {scan_*}
}
set group_names [dict keys $port_groups]

proc fail {message} {
  puts "FAIL timing_model: $message"
  exit 1
}

proc port_group {name} {
  global port_groups
  dict for {group patterns} $port_groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $group
      }
    }
  }
  return ""
}

# Setup and hold of an input count from the clock edge at the clock port, and a clock-to-output from
# the launching edge there. Both clocks rise at 0, so the capture edge is the period for setup and 0
# for hold.
proc path_value {end kind} {
  set points [get_property $end points]
  set start_clock [get_property $end startpoint_clock]
  set end_clock [get_property $end endpoint_clock]
  set start [get_full_name [get_property $end startpoint]]
  if {$kind in {setup hold}} {
    if {$start_clock eq "" || $end_clock eq "" || [get_name $start_clock] ne [get_name $end_clock]} {
      fail "the path from $start does not start and end on one clock, which this check cannot compare"
    }
    set arrival [get_property [lindex $points 0] arrival]
    set slack [get_property $end slack]
    if {$kind eq "setup"} {
      set value [expr {[get_property $end_clock period] - $arrival - $slack}]
    } else {
      set value [expr {$arrival - $slack}]
    }
  } else {
    if {$start_clock eq "" || [string first / $start] < 0} {
      fail "the path to [get_full_name [get_property [lindex $points end] pin]] starts at $start, not at a clock"
    }
    set value [get_property [lindex $points end] arrival]
  }
  return [list [get_name $end_clock] $value]
}

# {port {kind {clock value}}} for setup, hold and the longest and shortest clock-to-output. One search
# from all inputs of a group gives each endpoint's worst path. An input whose worst path that search
# does not show, by the slack at the port, is searched alone. A path is read before the next search,
# which frees it.
proc measure {inputs outputs} {
  set found {}
  foreach {kind delay} {setup max hold min} {
    if {![llength $inputs]} {
      continue
    }
    set port_slack {}
    foreach port $inputs {
      dict set port_slack [get_full_name $port] [get_property $port slack_$delay]
    }
    set worst {}
    foreach end [find_timing_paths -from $inputs -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
      set start [get_full_name [get_property $end startpoint]]
      set slack [get_property $end slack]
      if {![dict exists $worst $start] || $slack < [lindex [dict get $worst $start] 0]} {
        dict set worst $start [list $slack [path_value $end $kind]]
      }
    }
    foreach port $inputs {
      set name [get_full_name $port]
      if {[dict exists $worst $name] && abs([lindex [dict get $worst $name] 0] - [dict get $port_slack $name]) <= 0.001} {
        dict set found $name $kind [lindex [dict get $worst $name] 1]
        continue
      }
      set end [lindex [find_timing_paths -from $port -path_delay $delay] 0]
      if {$end ne ""} {
        dict set found $name $kind [path_value $end $kind]
      }
    }
  }
  foreach {kind delay} {output_max max output_min min} {
    foreach port $outputs {
      set end [lindex [find_timing_paths -to $port -path_delay $delay] 0]
      if {$end ne ""} {
        dict set found [get_full_name $port] $kind [path_value $end $kind]
      }
    }
  }
  return $found
}

# rows of port, direction, group, pass, kind, clock and value, for both passes: the constraints as written,
# and without their derates
proc measure_ports {ports} {
  global group_names
  set inputs {}
  set outputs {}
  foreach group $group_names {
    dict set inputs $group {}
    dict set outputs $group {}
  }
  set directions {}
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach port $ports {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $clock_ports} {
      dict set directions $name clock
      continue
    }
    set terminal [[ord::get_db_block] findBTerm $name]
    if {$terminal ne "NULL" && [$terminal getSigType] in {POWER GROUND}} {
      continue
    }
    set group [port_group $name]
    if {$group eq ""} {
      fail "port $name belongs to no port group"
    }
    dict set directions $name $direction
    if {$direction eq "input"} {
      dict lappend inputs $group $port
    } elseif {$direction eq "output"} {
      dict lappend outputs $group $port
    } else {
      fail "port $name is $direction"
    }
  }
  set rows {}
  foreach pass {derated nominal} {
    if {$pass eq "nominal"} {
      unset_timing_derate
    }
    foreach group $group_names {
      dict for {name kinds} [measure [dict get $inputs $group] [dict get $outputs $group]] {
        dict for {kind result} $kinds {
          lappend rows [list $name [dict get $directions $name] $group $pass $kind {*}$result]
        }
      }
    }
  }
  return [list $directions $rows]
}

proc write_rows {path directions rows} {
  set channel [open $path w]
  puts $channel "port\tdirection\tgroup\tpass\tkind\tclock\tvalue_ps"
  dict for {name direction} $directions {
    puts $channel "$name\t$direction\t[port_group $name]\tport\t-\t-\t-"
  }
  foreach row $rows {
    lassign $row name direction group pass kind clock value
    puts $channel [format "%s\t%s\t%s\t%s\t%s\t%s\t%.3f" $name $direction $group $pass $kind $clock $value]
  }
  close $channel
}

proc read_rows {path} {
  if {![file exists $path]} {
    fail "$path does not exist: run the flat session of this corner first"
  }
  set channel [open $path]
  gets $channel
  set directions {}
  set values {}
  while {[gets $channel line] >= 0} {
    set fields [split $line "\t"]
    if {[llength $fields] != 7} {
      fail "unparsed line in $path: $line"
    }
    lassign $fields name direction group pass kind clock value
    if {$pass eq "port"} {
      dict set directions $name $direction
    } else {
      dict set values $pass $name $kind [list $clock $value]
    }
  }
  close $channel
  return [list $directions $values]
}

# libraries of the corner; the macros' views are read because the constraints derate them by name
read_lef $tech_lef
foreach lib [set lib_$corner] {
  read_liberty $lib
}

if {$session eq "flat"} {
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  set layout $env(LAYOUT)
  set parasitics $env(LAYOUT_SPEF)
  foreach path [list $layout $parasitics $sdc] {
    if {![file exists $path]} {
      fail "$path does not exist"
    }
  }
  if {[file extension $layout] eq ".odb"} {
    read_db $layout
  } else {
    read_def $layout
  }
  read_spef $parasitics
  set ::clock_tree_built 1
  read_sdc $sdc
  read_spef $parasitics
  lassign [measure_ports [get_ports *]] directions rows
  write_rows [file join $out_dir flat_$corner.tsv] $directions $rows
  puts "flat timing of [dict size $directions] ports at $corner written to [file join $out_dir flat_$corner.tsv]"
  exit 0
}

# The model's own session: the block from its abstract and Liberty view, in a wrapper with the same ports.
lassign [read_rows [file join $out_dir flat_$corner.tsv]] flat_directions flat_values
set model_lib $env(MODEL_LIB)
set model_lef $env(MODEL_LEF)
foreach path [list $model_lib $model_lef $sdc] {
  if {![file exists $path]} {
    fail "$path does not exist"
  }
}
read_lef $model_lef
read_liberty $model_lib

set buses {}
set clock_ports {}
dict for {name direction} $flat_directions {
  if {$direction eq "clock"} {
    lappend clock_ports $name
  } elseif {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
    dict lappend buses $base $index
    dict set bus_direction $base $direction
  } else {
    dict set buses $name {}
    dict set bus_direction $name $direction
  }
}
set wrapper [file join $out_dir wrapper_$corner.v]
set channel [open $wrapper w]
puts $channel "module hlt_wrapper ([join [concat $clock_ports [dict keys $buses]] {, }]);"
foreach name $clock_ports {
  puts $channel "  input $name;"
}
dict for {name indices} $buses {
  if {[llength $indices]} {
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  } else {
    set range ""
  }
  puts $channel "  [dict get $bus_direction $name] $range$name;"
}
set connections [lmap name [concat $clock_ports [dict keys $buses]] {string cat ".$name" "($name)"}]
puts $channel "  hlt u_hlt ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

read_verilog $wrapper
link_design hlt_wrapper
set ::clock_tree_built 1
read_sdc $sdc
lassign [measure_ports [get_ports *]] model_directions rows
write_rows [file join $out_dir model_$corner.tsv] $model_directions $rows
set model_values {}
foreach row $rows {
  lassign $row name direction group pass kind clock value
  dict set model_values $pass $name $kind [list $clock $value]
}

# differences, model less flat, by group and arc
set failed {}
set channel [open [file join $out_dir compare_$corner.tsv] w]
puts $channel "port\tgroup\tpass\tkind\tflat_ps\tmodel_ps\tdifference_ps"
foreach pass {derated nominal} {
  foreach group $group_names {
    foreach kind {setup hold output_max output_min} {
      set worst($pass,$group,$kind) ""
    }
  }
  set names [lsort -unique [concat [dict keys [dict get $flat_values $pass]] [dict keys [dict get $model_values $pass]]]]
  foreach name $names {
    set group [port_group $name]
    foreach kind {setup hold output_max output_min} {
      set in_flat [dict exists $flat_values $pass $name $kind]
      set in_model [dict exists $model_values $pass $name $kind]
      if {!$in_flat && !$in_model} {
        continue
      }
      if {$pass eq "derated" && $in_flat != $in_model} {
        lappend failed "$name $kind [expr {$in_flat ? {has no arc in the model} : {has an arc in the model but no path in the block}}]"
        continue
      }
      if {!($in_flat && $in_model)} {
        continue
      }
      lassign [dict get $flat_values $pass $name $kind] flat_clock flat_value
      lassign [dict get $model_values $pass $name $kind] model_clock model_value
      if {$flat_clock ne $model_clock} {
        lappend failed "$name $kind against $model_clock in the model, $flat_clock in the block"
        continue
      }
      set difference [expr {$model_value - $flat_value}]
      puts $channel [format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%+.3f" $name $group $pass $kind $flat_value $model_value $difference]
      set current $worst($pass,$group,$kind)
      if {$current eq "" || abs($difference) > abs([lindex $current 0])} {
        set worst($pass,$group,$kind) [list $difference $name]
      }
      if {$pass eq "derated" && abs($difference) > $tolerance_ps} {
        lappend failed [format "%s %s %.2f ps in the model, %.2f ps in the block (%+.2f ps)" $name $kind $model_value $flat_value $difference]
      }
    }
  }
}
close $channel

set report {}
foreach {pass title} {derated "with the constraints as written" nominal "without their derates, not judged"} {
  lappend report "worst difference at $corner $title, model less flat block, in ps"
  lappend report [format "%-8s %-24s %-24s %-24s %-24s" group setup hold output_max output_min]
  foreach group $group_names {
    set cells {}
    foreach kind {setup hold output_max output_min} {
      set current $worst($pass,$group,$kind)
      lappend cells [expr {$current eq "" ? "-" : [format "%+.2f %s" {*}$current]}]
    }
    lappend report [format "%-8s %-24s %-24s %-24s %-24s" $group {*}$cells]
  }
}
set untimed {}
dict for {name direction} $flat_directions {
  if {$direction ne "clock" && ![dict exists $flat_values derated $name]} {
    lappend untimed $name
  }
}
if {![llength $untimed]} {
  lappend untimed none
}
lappend report "ports without a timed path in the block: [join $untimed {, }]"
set channel [open [file join $out_dir summary_$corner.txt] w]
puts $channel [join $report \n]
close $channel
puts [join $report \n]

set summary "[file tail $model_lib] against the routed layout at $corner, tolerance $tolerance_ps ps"
if {[llength $failed]} {
  foreach line [lrange $failed 0 19] {
    puts "FAIL timing_model: $line"
  }
  puts "FAIL timing_model: [llength $failed] [expr {[llength $failed] == 1 ? {arc differs} : {arcs differ}}] ($summary)"
  exit 1
}
puts "PASS timing_model: every port's setup, hold and clock-to-output within $tolerance_ps ps ($summary)"
