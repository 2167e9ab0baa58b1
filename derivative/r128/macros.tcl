# macros by master and unit
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_group(tagmap) {}
set macro_group(staging) {}
set macro_group(replay) {}
set macro_group(reorder) {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  switch -glob -- "[[$inst getMaster] getName] $name" {
    "fakeram7_256x34 u_cmd.*" { lappend macro_group(tagmap) [list $name $inst] }
    "fakeram7_64x256 u_rx_stage.*" { lappend macro_group(staging) [list $name $inst] }
    "fakeram7_128x64 u_tx_link.*" { lappend macro_group(replay) [list $name $inst] }
    "fakeram_256x128 u_rob.*" { lappend macro_group(reorder) [list $name $inst] }
    default { error "macro $name ([[$inst getMaster] getName]) has no place in the floorplan" }
  }
}
foreach {group count} {tagmap 1 staging 2 replay 8 reorder 4} {
  if {[llength $macro_group($group)] != $count} {
    error "expected $count $group macros, found [llength $macro_group($group)]"
  }
  set ordered {}
  foreach entry [lsort -dictionary -index 0 $macro_group($group)] {
    set inst [lindex $entry 1]
    $inst setPlacementStatus NONE
    lappend ordered $inst
  }
  set macro_group($group) $ordered
}

# band across the middle, on the row and site grid
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set band_y [expr {($core_ly + $core_uy) / 2.0}]
set row_site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$row_site getWidth] / double($dbu)}]
set row_height [expr {[$row_site getHeight] / double($dbu)}]

proc macro_width {inst} {
  return [expr {[[$inst getMaster] getWidth] / double([[$inst getBlock] getDbUnitsPerMicron])}]
}

proc macro_height {inst} {
  return [expr {[[$inst getMaster] getHeight] / double([[$inst getBlock] getDbUnitsPerMicron])}]
}

# a macro at x, its bottom at y, or centred on the band without one
proc place_band_macro {inst x orient {y ""}} {
  global core_lx core_ly band_y site_width row_height macro_halo macro_back_gap
  if {$orient eq "MY"} {
    set x [expr {$x + $macro_back_gap}]
  }
  if {$y eq ""} {
    set y [expr {$band_y - [macro_height $inst] / 2.0}]
  }
  set x [expr {$core_lx + ceil(($x - $core_lx) / $site_width - 1e-6) * $site_width}]
  set y [expr {$core_ly + round(($y - $core_ly) / $row_height) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  lassign $macro_halo halo_x halo_y
  set_macro_halo -macro_name [$inst getName] -halo [list $halo_x $halo_y $halo_x $halo_y]
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  return [expr {[[$inst getBBox] xMax] / double($dbu)}]
}

# The replay buffer stands in two stacks of four, macro 0 at the bottom of the west stack. With shared
# channels the west stack is mirrored so that both stacks face one channel; with own channels each stack
# faces the channel on its west.
set replay_width [macro_width [lindex $macro_group(replay) 0]]
set replay_height [macro_height [lindex $macro_group(replay) 0]]
set replay_pitch [expr {$replay_height + $replay_stack_gap}]
set replay_stack_height [expr {$replay_stack * $replay_pitch - $replay_stack_gap}]
switch $replay_channels {
  shared {
    set replay_orients {MY R0}
    set replay_group_width [expr {2 * $replay_width + $replay_channel + $macro_back_gap}]
  }
  own {
    set replay_orients {R0 R0}
    set replay_group_width [expr {2 * $replay_width + 2 * $replay_channel}]
  }
  default { error "replay_channels is shared or own, not $replay_channels" }
}

# west to east: tag map and staging under the command pins, replay over the middle of
# the PHY edge, reorder under the read-response pins. Mirrored macros (MY) have their
# pins on the east edge, so each pair faces its own channel and backs abut.
set tagmap [lindex $macro_group(tagmap) 0]
lassign $macro_group(staging) staging_west staging_east
set reorder_width [macro_width [lindex $macro_group(reorder) 0]]
set reorder_group_width [expr {4 * $reorder_width + 2 * $buffer_channel + 2 * $macro_back_gap}]
# snapping each macro up to the site grid can add a site per macro, four in each group
set reorder_x [expr {$core_ux - $reorder_group_width - 8 * $site_width}]
set staging_width [expr {[macro_width $tagmap] + $macro_back_gap + [macro_width $staging_west] + $staging_channel + [macro_width $staging_east]}]
set replay_x [expr {($core_lx + $core_ux - $replay_group_width) / 2.0}]
set macro_gap [expr {min($replay_x - $core_lx - $tagmap_channel - $staging_width, $reorder_x - $replay_x - $replay_group_width)}]
if {$macro_gap < $macro_gap_min} {
  error [format "core is %.1f um wide, too narrow for the macro band with %.1f um gaps" [expr {$core_ux - $core_lx}] $macro_gap_min]
}

set x [place_band_macro $tagmap [expr {$core_lx + $tagmap_channel}] R0]
set x [place_band_macro $staging_west $x MY]
set x [place_band_macro $staging_east [expr {$x + $staging_channel}] R0]

set stack_y [expr {$band_y - $replay_stack_height / 2.0}]
set x $replay_x
foreach stack {0 1} orient $replay_orients {
  if {$replay_channels eq "own"} {
    set x [expr {$x + $replay_channel}]
  }
  for {set level 0} {$level < $replay_stack} {incr level} {
    set inst [lindex $macro_group(replay) [expr {$stack * $replay_stack + $level}]]
    set right [place_band_macro $inst $x $orient [expr {$stack_y + $level * $replay_pitch}]]
  }
  set x $right
  if {$replay_channels eq "shared" && $stack == 0} {
    set x [expr {$x + $replay_channel}]
  }
}

set x $reorder_x
foreach inst $macro_group(reorder) orient {MY R0 MY R0} {
  set x [place_band_macro $inst $x $orient]
  if {$orient eq "MY"} {
    set x [expr {$x + $buffer_channel}]
  }
}
puts [format "macros: replay stacks from %.2f um with %s channels of %.2f um, reorder from %.2f um, gaps %.2f um" \
  $replay_x $replay_channels $replay_channel $reorder_x $macro_gap]
