set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the clock port behind a clock pin, through clock gates and buffers
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs $pin
      }
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } elseif {[llength $inputs] == 1} {
      set iterm [lindex $inputs 0]
    } else {
      return ""
    }
  }
  return ""
}

proc net_of_port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# the flop that a synchronizer's first stage feeds, through its reset gate
proc synchronizer_next {inst} {
  set output [$inst findITerm QN]
  for {set depth 0} {$depth < 4} {incr depth} {
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set load [lindex $loads 0]
    set cell [$load getInst]
    if {[string match SDFH* [[$cell getMaster] getName]]} {
      if {[[$load getMTerm] getName] eq "D"} {
        return $cell
      }
      break
    }
    set outputs {}
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend outputs $iterm
      }
    }
    if {[llength $outputs] != 1} {
      break
    }
    set output [lindex $outputs 0]
  }
  error "synchronizer stage [$inst getName] does not feed exactly one flop"
}

# scan flops by clock, with each synchronizer's first stage held to its second
foreach {clock first count} $scan_chains {
  set domain_flops($clock) {}
}
set second_stage [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![info exists domain_flops($root)]} {
    error "scan flop [$inst getName] is clocked from '$root', which has no scan chain"
  }
  lappend domain_flops($root) $inst
  if {[regexp $scan_sync_first_stage [string map {\\ ""} [$inst getName]]]} {
    dict set second_stage $inst [synchronizer_next $inst]
  }
}

# units of one flop, or a first stage and its second
proc scan_units {flops} {
  upvar second_stage second_stage
  set held [dict values $second_stage]
  set units {}
  foreach inst $flops {
    if {$inst in $held} {
      continue
    }
    lassign [$inst getLocation] x y
    set members [list $inst]
    if {[dict exists $second_stage $inst]} {
      lappend members [dict get $second_stage $inst]
    }
    lappend units [list $x $y $members]
  }
  return $units
}

# chains of near-equal length in stripes from the south, each running east along
# the stripe's lower half and back west along its upper half, so both ends are west
proc order_chains {units chain_count} {
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 2]]
  }
  set chains {}
  set stripe {}
  set taken 0
  set chain 0
  foreach unit [lsort -integer -index 1 $units] {
    lappend stripe $unit
    incr taken [llength [lindex $unit 2]]
    if {$taken >= round(double($total) * ($chain + 1) / $chain_count)} {
      lappend chains [serpentine $stripe]
      set stripe {}
      incr chain
    }
  }
  if {[llength $stripe] > 0} {
    lappend chains [serpentine $stripe]
  }
  return $chains
}

proc serpentine {stripe} {
  set half [expr {[llength $stripe] / 2}]
  set lower [lrange $stripe 0 [expr {$half - 1}]]
  set upper [lrange $stripe $half end]
  set order {}
  foreach unit [concat [lsort -integer -index 0 $lower] [lsort -integer -decreasing -index 0 $upper]] {
    lappend order {*}[lindex $unit 2]
  }
  return $order
}

proc stitch_chain {block index flops} {
  global scan_input_bus scan_output_bus
  set net [net_of_port $block "$scan_input_bus\[$index\]"]
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
  }

  # the port's tie, and any buffers that placement put behind it, go
  set port [$block findBTerm "$scan_output_bus\[$index\]"]
  set tied [$port getNet]
  $port disconnect
  while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      break
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] > 1} {
      break
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tied
    set tied [lindex $inputs 0]
    if {$tied eq ""} {
      break
    }
  }
  $port connect $net
}

# chains of each clock, numbered from its first
foreach {clock first count} $scan_chains {
  set chains [order_chains [scan_units $domain_flops($clock)] $count]
  if {[llength $chains] != $count} {
    error "flops on $clock made [llength $chains] chains, not $count"
  }
  set index $first
  foreach chain $chains {
    stitch_chain $block $index $chain
    puts "scan chain $index: [llength $chain] flops on $clock"
    incr index
  }
}
