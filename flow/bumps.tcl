source $env(TECH_DIR)/tech.tcl
source $env(BLOCK_DIR)/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db [file join $env(BUILD_DIR) $env(ROUTED_STAGE) $env(DESIGN).odb]

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_height [expr {[$die yMax] / $dbu}]

# straps of each supply on the top layer, as {x_center y_low y_high}
foreach net_name {VDD VSS} {
  set straps($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $bump_layer} {
        continue
      }
      lappend straps($net_name) [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
  }
}

# Each supply has its own array of bumps, in columns on every few of its top straps and in
# rows a fixed pitch apart, the two arrays offset by half a pitch both ways. A bump feeds its
# strap at points along the pad.
set column_pitch [expr {$bump_straps * [dict get [set pdn_[string tolower $bump_layer]] pitch]}]
foreach net_name {VDD VSS} first {0 1} {
  set points {}
  set columns [lsort -real -index 0 $straps($net_name)]
  set first_y [expr {$first ? $bump_row_pitch : $bump_row_pitch / 2.0}]
  for {set column [expr {$first * $bump_straps / 2}]} {$column < [llength $columns]} {incr column $bump_straps} {
    lassign [lindex $columns $column] strap_x low high
    for {set y $first_y} {$y < $die_height - $bump_pad / 2.0} {set y [expr {$y + $bump_row_pitch}]} {
      for {set step -2} {$step <= 2} {incr step} {
        set point_y [expr {$y + $step * $bump_pad / 5.0}]
        if {$point_y > $low && $point_y < $high} {
          lappend points [format {["%s", %.3f, %.3f]} $bump_layer $strap_x $point_y]
        }
      }
    }
  }
  puts "sources.$net_name = \[[join $points {, }]\]"
}
puts [format "bumps of each supply every %.1f um in x and %.1f um in y on %s" $column_pitch $bump_row_pitch $bump_layer]
