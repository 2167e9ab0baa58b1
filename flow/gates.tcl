# faults that later stages cannot mend stop the flow here
set faults 0

if {![check_setup -unconstrained_endpoints -no_clock -loops]} {
  puts "gate: unconstrained endpoints, unclocked registers or loops"
  incr faults
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "gate: macro $name is not fixed"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "gate: macro $name lies outside the core"
    incr faults
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    puts "gate: macro $name is off the manufacturing grid"
    incr faults
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} {
      continue
    }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      puts "gate: macros $name and [$other getName] overlap"
      incr faults
    }
  }
}

# every supply pin of every instance is on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "gate: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
    }
  }
}
if {$open_supplies} {
  puts "gate: $open_supplies supply pins unconnected"
  incr faults
}

if {$faults} {
  error "gate: $faults faults"
}
puts "gate: constraints, macros and supplies clean ([llength $macros] macros)"
