set block [ord::get_db_block]
set edge_flops {}
foreach port [get_ports $edge_register_ports] {
  set bterm [$block findBTerm [get_full_name $port]]
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] isPlaced] == 0} {
      lappend edge_flops [list $pin_x $pin_y [$iterm getInst]]
    }
  }
}
set edge_port_count [llength [get_ports $edge_register_ports]]

# Registers that drive an output port, through inverters or buffers, are found from the port back to the
# first flop. A block lists such ports in edge_register_output_ports.
if {[info exists edge_register_output_ports]} {
  foreach port [get_ports $edge_register_output_ports] {
    set bterm [$block findBTerm [get_full_name $port]]
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    set net [$bterm getNet]
    set register ""
    for {set depth 0} {$depth < 4 && $register eq ""} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      if {[[$driver getMaster] isSequential]} {
        set register $driver
        break
      }
      set inputs [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      if {[llength $inputs] != 1 || ![regexp {^(INV|BUF)} [[$driver getMaster] getName]]} {
        break
      }
      set net [[lindex $inputs 0] getNet]
    }
    if {$register eq "" || [$register isPlaced]} {
      error "no register drives [get_full_name $port] through inverters or buffers alone"
    }
    lappend edge_flops [list $pin_x $pin_y $register]
  }
  incr edge_port_count [llength [get_ports $edge_register_output_ports]]
}
if {[llength $edge_flops] != $edge_port_count} {
  error "[llength $edge_flops] edge registers for $edge_port_count ports"
}
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set rows [lsort -integer -index 0 [lmap row [$block getRows] { list [lindex [$row getOrigin] 1] $row }]]
if {[lindex $edge_flops 0 1] > $die_middle} {
  set rows [lreverse $rows]
}
set rows [lrange $rows 0 [expr {$edge_register_rows - 1}]]

# sites already taken in those rows
set row_free {}
foreach entry $rows {
  set row [lindex $entry 1]
  lassign [$row getOrigin] row_x row_y
  set site_width [[$row getSite] getWidth]
  set row_top [expr {$row_y + [[$row getSite] getHeight]}]
  set taken {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isPlaced] && [$box yMin] < $row_top && [$box yMax] > $row_y} {
      lappend taken [list [expr {([$box xMin] - $row_x) / $site_width}] \
        [expr {([$box xMax] - $row_x + $site_width - 1) / $site_width}]]
    }
  }
  lappend row_free [list $row $row_x $row_y $site_width [$row getSiteCount] $taken]
}

# each register goes to the free sites nearest its pin, over all the rows
foreach entry [lsort -integer -index 0 $edge_flops] {
  lassign $entry pin_x pin_y inst
  set best ""
  set index 0
  foreach free $row_free {
    lassign $free row row_x row_y site_width site_count taken
    set width [expr {[[$inst getMaster] getWidth] / $site_width}]
    set target [expr {round(($pin_x - $row_x) / double($site_width) - $width / 2.0)}]
    set gap_start 0
    foreach span [concat [lsort -integer -index 0 $taken] [list [list $site_count $site_count]]] {
      set last [expr {[lindex $span 0] - $width}]
      if {$last >= $gap_start} {
        set site [expr {min(max($target, $gap_start), $last)}]
        if {$best eq "" || abs($site - $target) < [lindex $best 1]} {
          set best [list $index [expr {abs($site - $target)}] $site $width]
        }
      }
      set gap_start [expr {max($gap_start, [lindex $span 1])}]
    }
    incr index
  }
  if {$best eq ""} {
    error "no room for [$inst getName] in the $edge_register_rows rows along its edge"
  }
  lassign $best index distance site width
  lassign [lindex $row_free $index] row row_x row_y site_width
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {$row_x + $site * $site_width}] $row_y
  $inst setPlacementStatus FIRM
  lset row_free $index 5 [concat [lindex $row_free $index 5] [list [list $site [expr {$site + $width}]]]]
}
puts "edge registers: [llength $edge_flops] fixed in $edge_register_rows rows"
