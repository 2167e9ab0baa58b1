source $env(TECH_DIR)/tech.tcl
source $env(BLOCK_DIR)/settings.tcl
source flow/stage.tcl

# One corner a session: with several loaded, the fast view takes the slow clock-to-output.
set corner $env(VIEW_CORNER)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [set lib_$corner] {
  read_liberty $lib
}
read_db [file join $env(BUILD_DIR) $env(ROUTED_STAGE) $env(DESIGN).odb]

# The view's constraints have no driving cell, which would be counted into every arc.
read_spef [file join $env(BUILD_DIR) $env(ROUTED_STAGE) $env(DESIGN).spef]
set ::clock_tree_built 1
read_sdc $env(VIEW_SDC)
read_spef [file join $env(BUILD_DIR) $env(ROUTED_STAGE) $env(DESIGN).spef]

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name $env(DESIGN)_$view_name($corner) -cell_name $env(TOP) \
  [file join $env(BUILD_DIR) views $env(DESIGN)_$view_name($corner).lib]
