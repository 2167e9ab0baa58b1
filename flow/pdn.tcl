source $env(TECH_DIR)/tech.tcl
source $env(BLOCK_DIR)/settings.tcl
source flow/stage.tcl
read_stage floorplan

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: M1 and M2 rails, M5 to M9 straps, pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach layer {M5 M6 M7 M8 M9} {
  set strap [set pdn_[string tolower $layer]]
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset] -extend_to_core_ring
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default via arrays on V6 and V8 break the cut spacing of the rule deck
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $pdn_cut_pitch(M6)
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pdn_cut_pitch(M8)

# macros: denser M5 straps over each one join its M4 rails to the core's M6
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo $pdn_macro_halo
set strap $pdn_macro_m5
add_pdn_stripe -grid macros -layer M5 -width [dict get $strap width] -spacing [dict get $strap spacing] \
  -pitch [dict get $strap pitch] -offset [dict get $strap offset]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_stage pdn
