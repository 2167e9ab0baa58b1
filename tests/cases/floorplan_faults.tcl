# Deliberate faults for the floorplan check: each breaks one of its targets, and the
# check must report every one of them.
set block [ord::get_db_block]

proc move_pin {block name x y} {
  set bterm [$block findBTerm $name]
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x $y [expr {$x + $width}] [expr {$y + $height}]
  $bpin setPlacementStatus PLACED
}

# settings: utilization off target, signals allowed onto M8
set core_utilization 0.55
set signal_layer_max M8

# the first replay macro mirrored, so that its pins face away from its channel whichever way it faced
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match {u_tx_link*} [$inst getName]]} {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient [expr {[$inst getOrient] eq "MY" ? "R0" : "MY"}]
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    break
  }
}

# replay stacks: the top macro of the east stack moved down into the macro beneath it by a row
if {[info exists replay_stack]} {
  set stack {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
      lappend stack [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] $inst]
    }
  }
  set stack [lsort -integer -index 0 [lsort -integer -index 1 $stack]]
  set stack [lsearch -all -inline -exact -index 0 $stack [lindex $stack end 0]]
  set moved [lindex $stack end 2]
  set beneath [[lindex $stack end-1 2] getBBox]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  $moved setPlacementStatus PLACED
  $moved setLocation [[$moved getBBox] xMin] [expr {[$beneath yMax] - $row_height}]
  $moved setPlacementStatus LOCKED

  # the west stack's bottom macro two rows lower, and its third one site east, out of the stack
  set west {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
      lappend west [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] $inst]
    }
  }
  set west [lsort -integer -index 1 [lsearch -all -inline -exact -index 0 $west [lindex [lsort -integer -index 0 $west] 0 0]]]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  foreach {entry dx dy} [list [lindex $west 0] 0 [expr {-2 * $row_height}] [lindex $west 2] $site_width 0] {
    set inst [lindex $entry 2]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[[$inst getBBox] xMin] + $dx}] [expr {[[$inst getBBox] yMin] + $dy}]
    $inst setPlacementStatus LOCKED
  }
}

# lane 0 and lane 15 swap a receive bit, and a scan input moves to the PHY edge
set low [lindex [[lindex [[$block findBTerm {phy_rx_flit[0]}] getBPins] 0] getBoxes] 0]
set high [lindex [[lindex [[$block findBTerm {phy_rx_flit[500]}] getBPins] 0] getBoxes] 0]
set low_x [$low xMin]
set high_x [$high xMin]
set edge_y [$low yMin]
move_pin $block {phy_rx_flit[0]} $high_x $edge_y
move_pin $block {phy_rx_flit[500]} $low_x $edge_y
move_pin $block {scan_in[3]} [expr {$low_x + 200}] $edge_y

# one scan input left open in the middle of some chain
set seen 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [incr seen] == 2000} {
    [$inst findITerm SI] disconnect
    break
  }
}

# the chain through a synchronizer's first stage cut there and led to its scan output
foreach inst [$block getInsts] {
  if {[regexp {\.stage1(\[[0-9]+\])?\$} [string map {\\ ""} [$inst getName]]]} {
    set stage $inst
    break
  }
}
set iterm [$stage findITerm SI]
set chain ""
while {$chain eq ""} {
  set net [$iterm getNet]
  foreach bterm [$net getBTerms] {
    regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain
  }
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      set driver [$candidate getInst]
    }
  }
  if {[string match SDFH* [[$driver getMaster] getName]]} {
    set iterm [$driver findITerm SI]
  } else {
    foreach candidate [$driver getITerms] {
      if {[$candidate isInputSignal]} {
        set iterm $candidate
      }
    }
  }
}
set link [[$stage findITerm QN] getNet]
foreach load [$link getITerms] {
  if {[[$load getMTerm] getName] eq "SI"} {
    $load disconnect
  }
}
set port [$block findBTerm "scan_out\[$chain\]"]
$port disconnect
$port connect $link
