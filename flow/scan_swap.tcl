# swap every flop for its scan twin, keeping its name and nets
set block [ord::get_db_block]
set db [ord::get_db]
array set scan_twin $scan_pairs

set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block $scan_enable_port]
  [$block findBTerm $scan_enable_port] connect $scan_enable
}

set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[info exists scan_twin($master_name)]} {
    lappend flops $inst
  } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* $master_name] && ![string match SDFH* $master_name]} {
    error "flop [$inst getName] is a $master_name, which has no scan twin"
  }
}

# the twin has SE and SI besides the flop's own pins, so swapMaster refuses it
foreach inst $flops {
  set name [$inst getName]
  set twin [$db findMaster $scan_twin([[$inst getMaster] getName])]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename "${name}_swapped"
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$inst findITerm $pin] disconnect
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
}
puts "scan swap: [llength $flops] flops now scan flops, SE on [$scan_enable getName]"
