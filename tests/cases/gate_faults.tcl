source $env(TECH_DIR)/tech.tcl
source $env(BLOCK_DIR)/settings.tcl
source flow/stage.tcl
read_stage gplace

# planted faults: an unconstrained output, a macro off the core, a cell without its supply
unset_output_delay -clock clk [get_ports mc_cmd_valid]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setLocation 0 0
    break
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "POWER"} {
        $iterm disconnect
      }
    }
    break
  }
}

source flow/gates.tcl
