source build/tech/tech.tcl
source flow/settings.tcl
source flow/stage.tcl

read_libraries
read_verilog $env(NETLIST)
link_design $design_top
read_constraints

# area to fit, each flop counted as its scan twin
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
array set scan_twin $scan_pairs
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[info exists scan_twin([$master getName])]} {
    set master [$db findMaster $scan_twin([$master getName])]
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# taps depend on the outline and the macros, so the outline is sized again with the
# taps of the last try until utilization settles
set site_master [$db findMaster [lindex $tap_cell 0]]
set site_width [expr {[[$site_master getSite] getWidth] / double($dbu)}]
set row_height [expr {[[$site_master getSite] getHeight] / double($dbu)}]
set tap_area 0.0
for {set try 1} {$try <= 4} {incr try} {
  set core_area [expr {($cell_area + $macro_area + $tap_area) / $core_utilization}]
  set core_width [expr {round(sqrt($core_area / $core_aspect) / $site_width) * $site_width}]
  set core_height [expr {round($core_width * $core_aspect / $row_height) * $row_height}]
  set die_width [expr {$core_width + 2 * $core_margin}]
  set die_height [expr {$core_height + 2 * $core_margin}]
  initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
  source $tracks_script
  source flow/macros.tcl

  lassign $macro_halo halo_x halo_y
  tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
    -halo_width_x $halo_x -halo_width_y $halo_y
  set tap_area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE}} {
      set tap_area [expr {$tap_area + [[$inst getMaster] getArea] / double($dbu * $dbu)}]
    }
  }
  set utilization [expr {($cell_area + $macro_area + $tap_area) / ($core_width * $core_height)}]
  puts [format "floorplan try %d: core %.3f x %.3f um, utilization %.4f" $try $core_width $core_height $utilization]
  if {abs($utilization - $core_utilization) <= $utilization_tolerance} {
    break
  }
  tapcell_ripup
}
if {abs($utilization - $core_utilization) > $utilization_tolerance} {
  error "utilization did not settle at $core_utilization"
}

source flow/scan_swap.tcl
source flow/pins.tcl

write_stage floorplan
