source $env(TECH_DIR)/tech.tcl
source $env(BLOCK_DIR)/settings.tcl
source flow/stage.tcl

read_libraries
read_verilog $env(NETLIST)
link_design $env(TOP)
read_constraints

# area to fit, each flop counted as its scan twin when the block has scan
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
array set scan_twin {}
if {$scan_enable_port ne ""} {
  array set scan_twin $scan_pairs
}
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

# fixed outline, taps and macros
lassign $core_size core_width core_height
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tracks_script
source $env(BLOCK_DIR)/macros.tcl

lassign $macro_halo halo_x halo_y
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $halo_x -halo_width_y $halo_y

# utilization against the outline
set tap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE}} {
    set tap_area [expr {$tap_area + [[$inst getMaster] getArea] / double($dbu * $dbu)}]
  }
}
set utilization [expr {($cell_area + $macro_area + $tap_area) / ($core_width * $core_height)}]
puts [format "floorplan: core %.3f x %.3f um, utilization %.4f" $core_width $core_height $utilization]
if {abs($utilization - $core_utilization) > $utilization_tolerance} {
  error [format "utilization %.4f is not %.2f within %.4f: the netlist no longer fits the frozen outline" \
    $utilization $core_utilization $utilization_tolerance]
}

if {$scan_enable_port ne ""} {
  source flow/scan_swap.tcl
} else {
  puts "scan swap: none, the block's settings name no scan enable"
}
source flow/pins.tcl

write_stage floorplan
