source $env(TECH_DIR)/tech.tcl
source $env(BLOCK_DIR)/settings.tcl
source flow/stage.tcl
read_libraries
read_db [file join $env(BUILD_DIR) $env(ROUTED_STAGE) $env(DESIGN).odb]
read_spef [file join $env(BUILD_DIR) $env(ROUTED_STAGE) $env(DESIGN).spef]
set ::clock_tree_built 1
read_sdc $env(SDC)
read_spef [file join $env(BUILD_DIR) $env(ROUTED_STAGE) $env(DESIGN).spef]

set folder [file join $env(BUILD_DIR) views]
write_sdc [file join $folder $env(DESIGN)_$env(VIEW_MODE).sdc]
if {$env(VIEW_MODE) eq "func"} {
  write_abstract_lef -bloat_occupied_layers [file join $folder $env(DESIGN).lef]
  write_verilog -remove_cells [concat $filler_cells $tap_cell] [file join $folder $env(DESIGN).v]
}
