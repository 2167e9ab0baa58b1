# Spare cells for metal-only changes, placed after global placement. Groups stand on a grid of diamonds over
# the rows, so that every row site lies within the group radius (Manhattan) of a group's centre; grid points
# that fall on a macro move to the nearest row, and a group is added wherever a row stays uncovered. Each
# group's cells go to the free sites nearest its point, among the cells that are already fixed, and are fixed
# there; the placement stage legalizes the other cells around them.
#
# Group g holds the cells of spare_group_cells, named spare_g<g>_<name>, in the threshold spare_vt, with a
# tie-high (net spare_g<g>_hi) and a tie-low (spare_g<g>_lo) of its own. Inputs of the cells listed in
# spare_tie_high_cells sit on the tie-high, every other input on the tie-low, flops' data, scan input and scan
# enable among them. Outputs stay open. Gates and ties are kept from the resizer; the flops are not, so that the
# tree builder takes their clock pins, which sit on the clock port's net: spare_west_clock for groups whose
# centre lies west of spare_ring_clock_west (um), the clock of place_clock for the rest.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc spare_master {name} {
  global db spare_vt
  set master [$db findMaster "${name}_ASAP7_75t_$spare_vt"]
  if {$master eq "NULL"} {
    error "spares: no cell ${name}_ASAP7_75t_$spare_vt"
  }
  return $master
}

# row segments, and the sites that fixed cells already take in each
set segments {}
set segment_index [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  set site [$row getSite]
  dict lappend segment_index $row_y [llength $segments]
  lappend segments [list $row $row_x $row_y [$site getWidth] [$site getHeight] [$row getSiteCount] {}]
}
proc take_span {index first last} {
  global segments
  lset segments $index 6 [concat [lindex $segments $index 6] [list [list $first $last]]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    continue
  }
  set box [$inst getBBox]
  dict for {row_y indices} $segment_index {
    foreach index $indices {
      lassign [lindex $segments $index] row row_x row_y site_width site_height
      if {[$box yMin] < $row_y + $site_height && [$box yMax] > $row_y &&
          [$box xMax] > $row_x && [$box xMin] < $row_x + [lindex $segments $index 5] * $site_width} {
        take_span $index [expr {([$box xMin] - $row_x) / $site_width}] \
          [expr {([$box xMax] - $row_x + $site_width - 1) / $site_width}]
      }
    }
  }
}

# the free sites nearest to a point (in dbu) for a cell of the given width in sites, over the rows within
# spare_row_reach rows of the point: index of the segment, first site and the distance
proc nearest_free {px py width} {
  global segments spare_row_reach
  set best ""
  set row_height [lindex $segments 0 4]
  set index -1
  foreach segment $segments {
    incr index
    lassign $segment row row_x row_y site_width site_height site_count taken
    if {abs($row_y + $site_height / 2 - $py) > $spare_row_reach * $row_height} {
      continue
    }
    set target [expr {round(($px - $row_x) / double($site_width) - $width / 2.0)}]
    set gap_start 0
    foreach span [concat [lsort -integer -index 0 $taken] [list [list $site_count $site_count]]] {
      set last [expr {[lindex $span 0] - $width}]
      if {$last >= $gap_start} {
        set site [expr {min(max($target, $gap_start), $last)}]
        set distance [expr {abs($row_x + ($site + $width / 2.0) * $site_width - $px) + abs($row_y + $site_height / 2 - $py)}]
        if {$best eq "" || $distance < [lindex $best 2]} {
          set best [list $index $site $distance]
        }
      }
      set gap_start [expr {max($gap_start, [lindex $span 1])}]
    }
  }
  return $best
}

# sample points along every spare_sample_rows-th row: the centre of every spare_sample_step um of it
set samples {}
set step [expr {round($spare_sample_step * $dbu)}]
foreach segment $segments {
  lassign $segment row row_x row_y site_width site_height site_count
  if {(($row_y - [[$block getCoreArea] yMin]) / $site_height) % $spare_sample_rows} {
    continue
  }
  set row_end [expr {$row_x + $site_count * $site_width}]
  for {set x [expr {$row_x + $step / 2}]} {$x < $row_end} {incr x $step} {
    lappend samples [list $x [expr {$row_y + $site_height / 2}]]
  }
}

set core [$block getCoreArea]
set radius [expr {round($spare_group_radius * $dbu)}]
set groups {}
set centres {}

proc covered {x y limit} {
  global centres
  foreach centre $centres {
    if {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y) <= $limit} {
      return 1
    }
  }
  return 0
}

# one group at the free sites nearest a point; returns its centre
proc place_group {px py} {
  global block groups centres spare_group_cells spare_tie_high_cells spare_ring_clock_west spare_west_clock place_clock dbu segments
  set index [llength $groups]
  set prefix "spare_g$index"
  set high [odb::dbNet_create $block "${prefix}_hi"]
  set low [odb::dbNet_create $block "${prefix}_lo"]
  set cells {}
  foreach {name cell} [concat $spare_group_cells [list tiehi TIEHIx1 tielo TIELOx1]] {
    set master [spare_master $cell]
    set inst [odb::dbInst_create $block $master "${prefix}_$name"]
    lappend cells [list $name $cell $inst [expr {[$master getWidth] / [lindex $segments 0 3]}]]
  }
  # widest first, so that the flops sit nearest the point
  set sum_x 0
  set sum_y 0
  foreach entry [lsort -integer -decreasing -index 3 $cells] {
    lassign $entry name cell inst width
    set spot [nearest_free $px $py $width]
    if {$spot eq ""} {
      error "spares: no room for ${prefix}_$name near ([expr {$px / $dbu}], [expr {$py / $dbu}])"
    }
    lassign $spot segment site
    lassign [lindex $segments $segment] row row_x row_y site_width site_height
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {$row_x + $site * $site_width}] $row_y
    $inst setPlacementStatus FIRM
    take_span $segment $site [expr {$site + $width}]
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set centre [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
  set clock [expr {[lindex $centre 0] < $spare_ring_clock_west * $dbu ? $spare_west_clock : $place_clock}]
  set clock_net [[$block findBTerm $clock] getNet]

  # ties and clocks
  foreach entry $cells {
    lassign $entry name cell inst
    switch -- $cell {
      TIEHIx1 { [$inst findITerm H] connect $high }
      TIELOx1 { [$inst findITerm L] connect $low }
      default {
        set tie [expr {$cell in $spare_tie_high_cells ? $high : $low}]
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
            continue
          }
          if {[$mterm getName] eq "CLK"} {
            $iterm connect $clock_net
          } else {
            $iterm connect $tie
          }
        }
      }
    }
    if {![string match SDFH* $cell]} {
      $inst setDoNotTouch 1
    }
  }
  $high setDoNotTouch 1
  $low setDoNotTouch 1
  lappend groups [list $prefix $centre $clock]
  lappend centres $centre
  return $centre
}

# the grid: rows of points spare_group_radius apart, each row offset by the radius from the one below, points
# twice the radius apart along a row; a point whose diamond holds no row is left out
set row_index 0
for {set py [$core yMin]} {$py <= [$core yMax] + $radius / 2} {incr py $radius} {
  for {set px [expr {[$core xMin] + ($row_index % 2) * $radius}]} {$px <= [$core xMax] + $radius / 2} {incr px [expr {2 * $radius}]} {
    set nearest ""
    foreach sample $samples {
      set distance [expr {abs([lindex $sample 0] - $px) + abs([lindex $sample 1] - $py)}]
      if {$distance <= $radius && ($nearest eq "" || $distance < [lindex $nearest 2])} {
        set nearest [list {*}$sample $distance]
      }
    }
    if {$nearest ne ""} {
      place_group [lindex $nearest 0] [lindex $nearest 1]
    }
  }
  incr row_index
}
set grid_groups [llength $groups]

# groups for rows that the grid leaves beyond the radius, since a point moved off a macro or a group's cells
# spread around their point: each at the middle of the uncovered samples within the radius of the first one
# left, or at that sample itself if the middle would leave it uncovered
set added 0
set uncovered [lmap sample $samples { expr {[covered {*}$sample $radius] ? [continue] : $sample} }]
while {[llength $uncovered]} {
  lassign [lindex $uncovered 0] x y
  set sum_x 0
  set sum_y 0
  set count 0
  foreach other $uncovered {
    lassign $other ox oy
    if {abs($ox - $x) + abs($oy - $y) <= $radius} {
      set sum_x [expr {$sum_x + $ox}]
      set sum_y [expr {$sum_y + $oy}]
      incr count
    }
  }
  set new_centres [list [place_group [expr {round($sum_x / double($count))}] [expr {round($sum_y / double($count))}]]]
  incr added
  if {abs([lindex $new_centres 0 0] - $x) + abs([lindex $new_centres 0 1] - $y) > $radius} {
    lappend new_centres [place_group $x $y]
    incr added
  }
  set left {}
  foreach other $uncovered {
    lassign $other ox oy
    set hit 0
    foreach centre $new_centres {
      if {abs([lindex $centre 0] - $ox) + abs([lindex $centre 1] - $oy) <= $radius} {
        set hit 1
        break
      }
    }
    if {!$hit} {
      lappend left $other
    }
  }
  set uncovered $left
}
global_connect

# census
set flops 0
set ring_flops 0
set area 0
set cells 0
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]]} {
    incr cells
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
}
foreach group $groups {
  if {[lindex $group 2] eq $spare_west_clock} {
    incr ring_flops 2
  }
}
set worst 0
foreach sample $samples {
  set nearest ""
  foreach centre $centres {
    set distance [expr {abs([lindex $centre 0] - [lindex $sample 0]) + abs([lindex $centre 1] - [lindex $sample 1])}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  set worst [expr {max($worst, $nearest)}]
}
puts [format "spares: %d groups (%d on the grid, %d added), %d cells, %.1f um2, %d flops on %s; farthest row sample %.1f um from a group's centre" \
  [llength $groups] $grid_groups $added $cells $area $ring_flops $spare_west_clock [expr {$worst / double($dbu)}]]
