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
    "fakeram_256x128 u_tx_link.*" { lappend macro_group(replay) [list $name $inst] }
    "fakeram_256x128 u_rob.*" { lappend macro_group(reorder) [list $name $inst] }
    default { error "macro $name ([[$inst getMaster] getName]) has no place in the floorplan" }
  }
}
foreach {group count} {tagmap 1 staging 2 replay 4 reorder 4} {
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

proc place_band_macro {inst x orient} {
  global core_lx core_ly band_y site_width row_height macro_halo macro_back_gap
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  if {$orient eq "MY"} {
    set x [expr {$x + $macro_back_gap}]
  }
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set x [expr {$core_lx + ceil(($x - $core_lx) / $site_width - 1e-6) * $site_width}]
  set y [expr {$core_ly + round(($band_y - $height / 2.0 - $core_ly) / $row_height) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  lassign $macro_halo halo_x halo_y
  set_macro_halo -macro_name [$inst getName] -halo [list $halo_x $halo_y $halo_x $halo_y]
  return [expr {[[$inst getBBox] xMax] / double($dbu)}]
}

# west to east: tag map and staging under the command pins, replay over the middle of
# the PHY edge, reorder under the read-response pins. Mirrored macros (MY) have their
# pins on the east edge, so each pair faces its own channel and backs abut.
set tagmap [lindex $macro_group(tagmap) 0]
lassign $macro_group(staging) staging_west staging_east
set buffer_width [macro_width [lindex $macro_group(replay) 0]]
set group_width [expr {4 * $buffer_width + 2 * $buffer_channel + 2 * $macro_back_gap}]
# snapping each macro up to the site grid can add a site per macro, four in each group
set reorder_x [expr {$core_ux - $group_width - 8 * $site_width}]
set staging_width [expr {[macro_width $tagmap] + $macro_back_gap + [macro_width $staging_west] + $staging_channel + [macro_width $staging_east]}]
set macro_gap [expr {($reorder_x - $core_lx - $tagmap_channel - $staging_width - $group_width) / 2.0}]
set staging_room $staging_channel
if {$macro_gap < 0} {
  error [format "core is %.1f um wide, %.1f um too narrow for the macro band" [expr {$core_ux - $core_lx}] [expr {-2 * $macro_gap}]]
}

# gaps too narrow for rows close up, and the staging channel, the most crowded with
# 1,042 pins along 46.8 um, takes the width
if {$macro_gap < $macro_gap_min} {
  set staging_room [expr {$staging_channel + 2 * $macro_gap}]
  set macro_gap 0.0
}

set x [place_band_macro $tagmap [expr {$core_lx + $tagmap_channel}] R0]
set x [place_band_macro $staging_west $x MY]
set x [place_band_macro $staging_east [expr {$x + $staging_room}] R0]
set replay_x [expr {$x + $macro_gap}]
foreach group {replay reorder} {
  set x [expr {$group eq "replay" ? $replay_x : max($reorder_x, $x)}]
  foreach inst $macro_group($group) orient {MY R0 MY R0} {
    set x [place_band_macro $inst $x $orient]
    if {$orient eq "MY"} {
      set x [expr {$x + $buffer_channel}]
    }
  }
}
puts [format "macros: staging channel %.2f um, replay from %.2f um, reorder from %.2f um, gaps %.2f um" $staging_room $replay_x $reorder_x $macro_gap]
