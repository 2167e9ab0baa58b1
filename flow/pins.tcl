# spread a list of ports evenly along one edge of the core's span
proc place_edge_pins {edge layer ports} {
  global core_lx core_ly core_ux core_uy die_lx die_ly die_ux die_uy
  set count [llength $ports]
  if {$edge in {west east}} {
    set step [expr {($core_uy - $core_ly) / $count}]
  } else {
    set step [expr {($core_ux - $core_lx) / $count}]
  }
  set index 0
  foreach port $ports {
    set offset [expr {($index + 0.5) * $step}]
    switch $edge {
      south { set location [list [expr {$core_lx + $offset}] $die_ly] }
      north { set location [list [expr {$core_lx + $offset}] $die_uy] }
      west { set location [list $die_lx [expr {$core_ly + $offset}]] }
      east { set location [list $die_ux [expr {$core_ly + $offset}]] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ly [expr {[$die yMin] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# the block's port plan
source $env(BLOCK_DIR)/pins.tcl

# every signal port must have been placed by the plan
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place on the edges"
  }
}
