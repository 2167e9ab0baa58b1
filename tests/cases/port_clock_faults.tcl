# one receive port register clocked from the clock port's own net, ahead of the whole tree
set block [ord::get_db_block]
set moved_register {u_rx_link.port_flit[7]$_DFF_P_}
set found NULL
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq $moved_register} {
    set found $inst
    break
  }
}
if {$found eq "NULL"} {
  puts "port_clock_faults: no instance $moved_register"
  exit 2
}
set clock_term [$found findITerm CLK]
set root [[$block findBTerm clk] getNet]
puts "port_clock_faults: CLK of $moved_register moved from [[$clock_term getNet] getName] to [$root getName]"
$clock_term disconnect
$clock_term connect $root
