proc read_libraries {} {
  global tech_lef cell_lefs macro_lefs lib_slow
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib $lib_slow {
    read_liberty $lib
  }
}

# The kit's layer values are overridden by the calibrated ones that the block's settings name.
proc read_constraints {} {
  global env rc_script rc_layers dont_use
  read_sdc $env(SDC)
  source $rc_script
  source $rc_layers
  set_dont_use $dont_use
}

proc read_stage {stage} {
  global env
  read_libraries
  read_db [file join $env(BUILD_DIR) $stage $env(DESIGN).odb]
  read_constraints
}

# the worst late endpoints, for correlation with later stages, with the start of each path and the hold
# buffers on it
proc write_endpoint_slacks {path} {
  global report_endpoints
  set rows {}
  foreach end [find_timing_paths -path_delay max -group_path_count $report_endpoints -endpoint_path_count 1 -sort_by_slack] {
    set pin [get_full_name [get_property $end endpoint]]
    set hold_buffers 0
    foreach point [get_property $end points] {
      if {[string match "hold*/Y" [get_full_name [get_property $point pin]]]} {
        incr hold_buffers
      }
    }
    lappend rows [list $pin [get_property $end slack] [get_full_name [get_property $end startpoint]] $hold_buffers]
  }
  set channel [open $path w]
  puts $channel "endpoint slack_ps startpoint hold_buffers"
  foreach row [lrange [lsort -real -index 1 $rows] 0 [expr {$report_endpoints - 1}]] {
    puts $channel [format "%s %.1f %s %d" {*}$row]
  }
  close $channel
}

proc write_stage {stage} {
  global env
  set folder [file join $env(BUILD_DIR) $stage]
  file mkdir $folder
  write_db [file join $folder $env(DESIGN).odb]
  write_def [file join $folder $env(DESIGN).def]
  write_verilog [file join $folder $env(DESIGN).v]
  write_endpoint_slacks [file join $folder endpoint_slack.txt]
  report_design_area
  report_worst_slack -max
  report_tns
}

# Setup repair at a later stage would otherwise resize or remove hold buffers, which hold repair then adds again.
proc keep_hold_buffers {} {
  set buffers [get_cells -quiet hold*]
  if {[llength $buffers]} {
    set_dont_touch $buffers
  }
  puts "hold buffers kept: [llength $buffers]"
}
