source build/tech/tech.tcl
source flow/settings.tcl
source flow/stage.tcl
read_libraries
read_db [file join $env(BUILD_DIR) droute hlt.odb]
read_spef [file join $env(BUILD_DIR) droute hlt.spef]
set ::clock_tree_built 1
read_sdc $env(SDC)
read_spef [file join $env(BUILD_DIR) droute hlt.spef]

set folder [file join $env(BUILD_DIR) views]
write_sdc [file join $folder hlt_$env(VIEW_MODE).sdc]
if {$env(VIEW_MODE) eq "func"} {
  write_abstract_lef -bloat_occupied_layers [file join $folder hlt.lef]
  write_verilog -remove_cells [concat $filler_cells $tap_cell] [file join $folder hlt.v]
}
