source build/tech/tech.tcl
source flow/settings.tcl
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
read_db [file join $env(BUILD_DIR) droute hlt.odb]

# The view's constraints have no driving cell, which would be counted into every arc.
read_spef [file join $env(BUILD_DIR) droute hlt.spef]
set ::clock_tree_built 1
read_sdc $env(VIEW_SDC)
read_spef [file join $env(BUILD_DIR) droute hlt.spef]

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name hlt_$view_name($corner) -cell_name hlt \
  [file join $env(BUILD_DIR) views hlt_$view_name($corner).lib]
