# The replay stacks of a placed trial: global-route usage by layer in and around the replay group, and the
# replay read path at global-route parasitics. It runs in OpenROAD, whose routing heat map the layout tool lacks,
# and so reads the placed DEF.
source $env(TECH_DIR)/tech.tcl
source $env(BLOCK_DIR)/settings.tcl
source flow/stage.tcl
read_libraries
read_def [file join $env(BUILD_DIR) place $env(DESIGN).def]
read_constraints

set out_dir $env(OUT_DIR)
file mkdir $out_dir
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the replay group's box, widened by one channel on each side
set x1 1e9
set y1 1e9
set x2 -1e9
set y2 -1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_128x64"} {
    continue
  }
  set box [$inst getBBox]
  set x1 [expr {min($x1, [$box xMin] / double($dbu))}]
  set y1 [expr {min($y1, [$box yMin] / double($dbu))}]
  set x2 [expr {max($x2, [$box xMax] / double($dbu))}]
  set y2 [expr {max($y2, [$box yMax] / double($dbu))}]
}
set area [list [expr {$x1 - $replay_channel}] [expr {$y1 - $replay_channel}] [expr {$x2 + $replay_channel}] [expr {$y2 + $replay_channel}]]
puts [format "replay area: %.2f %.2f %.2f %.2f um" {*}$area]

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
set report [file join $out_dir congestion.rpt]
global_route -congestion_report_file $report -allow_congestion -verbose

# global-route usage by layer of every gcell in the replay area and over the die, from the routing heat map
foreach layer {M2 M3 M4 M5} {
  gui::set_heatmap Routing Layer $layer
  gui::set_heatmap Routing rebuild
  gui::dump_heatmap Routing [file join $out_dir heatmap_$layer.csv]
}

# each layer's bins over the die and in the replay area, outside the macros: mean and largest usage, and those
# above 90%
lassign $area ax1 ay1 ax2 ay2
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
proc over_macro {x y} {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      return 1
    }
  }
  return 0
}
foreach layer {M2 M3 M4 M5} {
  foreach scope {die replay} {
    set sum($scope) 0.0
    set count($scope) 0
    set high($scope) 0
    set peak($scope) 0.0
  }
  set channel [open [file join $out_dir heatmap_$layer.csv] r]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] gx1 gy1 gx2 gy2 value
    if {[over_macro [expr {($gx1 + $gx2) / 2.0}] [expr {($gy1 + $gy2) / 2.0}]]} {
      continue
    }
    set scopes die
    if {$gx1 < $ax2 && $gx2 > $ax1 && $gy1 < $ay2 && $gy2 > $ay1} {
      lappend scopes replay
    }
    foreach scope $scopes {
      set sum($scope) [expr {$sum($scope) + $value}]
      incr count($scope)
      set peak($scope) [expr {max($peak($scope), $value)}]
      if {$value > 90.0} {
        incr high($scope)
      }
    }
  }
  close $channel
  foreach scope {die replay} {
    puts [format "usage %s %s: mean %.1f%%, largest %.1f%%, bins above 90%% %d of %d" $layer $scope \
      [expr {$sum($scope) / max(1, $count($scope))}] $peak($scope) $high($scope) $count($scope)]
  }
}

# the replay read path: from the macros' read data to any register
estimate_parasitics -global_routing
set paths [find_timing_paths -from [get_pins -hierarchical *g_replay*u_macro/rd_out*] -path_delay max -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
puts [format "replay read paths: %d, worst slack %.1f ps" [llength $paths] [get_property [lindex $paths 0] slack]]
report_checks -from [get_pins -hierarchical *g_replay*u_macro/rd_out*] -path_delay max -format full_clock_expanded -fields {cap slew fanout} -digits 1 > [file join $out_dir replay_read.rpt]
report_worst_slack -max
