# The register crossing's handshake kept out of the core reset (the RTL patch of this folder), made in metal on a
# released level's final routed layout by reconnecting the handshake's own cells. No cell is added, removed, moved
# or resized. The cells are found from the handshake's registers and each is checked for what it computes before
# any pin moves. The script writes the new connections as a DEF with every wire as before, and the list of pins
# whose net changed; the routing step then cuts and routes in metal, and equivalence with the patched RTL is
# proved by the level's sign-off.
source $env(TECH_DIR)/tech.tcl

set folder $env(ECO_OUT)
file mkdir $folder
read_db [file join $env(START_DIR) $env(DESIGN).odb]
set block [ord::get_db_block]

proc fail {message} {
  error "eco: $message"
}

proc register {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "[llength $found] registers match $pattern"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  fail "net [$net getName] has no driver"
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc expect_master {inst pattern what} {
  if {![string match $pattern [master_of $inst]]} {
    fail "[$inst getName] ([master_of $inst]) is not the $what"
  }
}

# Inversions between a register's output and a net, through buffers and inverters: 0 or 1, or -1 where the net
# is not driven from that register alone.
proc polarity {net source} {
  set inversions 0
  for {set step 0} {$step < 8} {incr step} {
    if {$net eq $source} {
      return [expr {$inversions % 2}]
    }
    set inst [driver $net]
    set master [master_of $inst]
    if {[string match INV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master] && ![string match HB*x* $master]} {
      return -1
    }
    set net [pin_net $inst A]
  }
  return -1
}

# the input pin of a cell whose net comes from a register with the given inversions
proc input_from {inst source inversions what} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [polarity [$iterm getNet] $source] == $inversions} {
      return [[$iterm getMTerm] getName]
    }
  }
  fail "[$inst getName] ([master_of $inst]) has no input that carries $what"
}

# registers of the handshake, each with its inverted output
set stage1 [register {u_regs.u_req_sync.stage1*}]
set stage2 [register {u_regs.u_req_sync.stage2*}]
set seen [register {u_regs.req_seen*}]
set ack [register {u_regs.regs_ack*}]
set reset [register {rst_regs_q*}]
set request [register {u_ring_node.ring_req*}]
set stage1_n [pin_net $stage1 QN]
set sync_n [pin_net $stage2 QN]
set seen_n [pin_net $seen QN]
set ack_n [pin_net $ack QN]
set reset_n [pin_net $reset QN]
set request_n [pin_net $request QN]

# first stage: ring_req AND the registers' reset
set stage1_gate [driver [pin_net $stage1 D]]
expect_master $stage1_gate AND2* "first stage's reset gate"
set stage1_request_pin [input_from $stage1_gate $request_n 1 ring_req]
set stage1_reset_pin [input_from $stage1_gate $reset_n 1 "the registers' reset, active high while running"]
set request_true [pin_net $stage1_gate $stage1_request_pin]

# second stage: NOR of the first stage's inverted output and the inverted reset
set stage2_gate [driver [pin_net $stage2 D]]
expect_master $stage2_gate NOR2* "second stage's reset gate"
set stage2_data_pin [input_from $stage2_gate $stage1_n 0 "the first stage, inverted"]
set stage2_reset_pin [input_from $stage2_gate $reset_n 0 "the registers' reset, inverted"]

# acknowledge: (ack OR NOT req_seen) AND req_sync AND running, as an OA21 whose B input is an AND of req_sync and
# running, or as an OA211 with them on B and C
set ack_gate [driver [pin_net $ack D]]
expect_master $ack_gate OA21* "acknowledge's gate"
set ack_hold_pin [input_from $ack_gate $ack_n 1 regs_ack]
set ack_seen_pin [input_from $ack_gate $seen_n 0 "req_seen, inverted"]
if {[lsort [list $ack_hold_pin $ack_seen_pin]] ne {A1 A2}} {
  fail "[$ack_gate getName] takes regs_ack and req_seen on $ack_hold_pin and $ack_seen_pin, not on A1 and A2"
}
if {[string match OA211* [master_of $ack_gate]]} {
  set ack_running_gate ""
  set ack_sync_pin [input_from $ack_gate $sync_n 1 req_sync]
  set ack_reset_pin [input_from $ack_gate $reset_n 1 "the registers' reset, active high while running"]
  if {[lsort [list $ack_sync_pin $ack_reset_pin]] ne {B C}} {
    fail "[$ack_gate getName] takes req_sync and the reset on $ack_sync_pin and $ack_reset_pin, not on B and C"
  }
} else {
  expect_master $ack_gate OA21x* "acknowledge's gate"
  set ack_reset_pin B
  set ack_running_gate [driver [pin_net $ack_gate B]]
  expect_master $ack_running_gate AND2* "acknowledge's reset gate"
  input_from $ack_running_gate $sync_n 1 req_sync
  input_from $ack_running_gate $reset_n 1 "the registers' reset, active high while running"
}

# access: req_sync AND NOT req_seen, the one other load of req_seen's output
set access_gate ""
foreach iterm [$seen_n getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && $inst ne $ack_gate && ![string match SDF* [master_of $inst]]} {
    if {$access_gate ne ""} {
      fail "req_seen has more than one access gate"
    }
    set access_gate $inst
    set access_seen_pin [[$iterm getMTerm] getName]
  }
}
if {$access_gate eq ""} {
  fail "no access gate on req_seen"
}
expect_master $access_gate AND2* "access gate"
set access_sync_pin [input_from $access_gate $sync_n 1 req_sync]
set sync_true [pin_net $access_gate $access_sync_pin]

# The running signal nearest the reset register, taken by the acknowledge and the access: the inverter on the
# register's output, ahead of the reset tree's buffers, since the access now waits for it.
set roots {}
foreach iterm [$reset_n getITerms] {
  if {[$iterm isInputSignal] && [string match INV* [master_of [$iterm getInst]]]} {
    lappend roots [$iterm getInst]
  }
}
if {[llength $roots] == 0} {
  fail "no inverter on the reset register's output"
}
set running_root [pin_net [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $roots] 0] Y]

# req_seen's own gate: req_sync AND running
set seen_gate [driver [pin_net $seen D]]
expect_master $seen_gate AND2* "req_seen's gate"
set seen_sync_pin [input_from $seen_gate $sync_n 1 req_sync]
set seen_reset_pin [input_from $seen_gate $reset_n 1 "the registers' reset, active high while running"]
set seen_gate_out [pin_net $seen D]
if {$ack_running_gate ne "" && $ack_running_gate ne $seen_gate} {
  fail "the acknowledge's reset gate [$ack_running_gate getName] is not req_seen's gate [$seen_gate getName]"
}

# The change, as cell, pin, net and what it makes. req_seen's gate is freed once the acknowledge takes req_sync
# directly, and computes NOT regs_ack AND running for the access; req_seen keeps it as its input, has no
# functional load left and stays in its scan chain.
set moves [list \
  [list $stage1_gate $stage1_reset_pin $request_true "first stage: ring_req on both inputs, without the reset"] \
  [list $stage2_gate $stage2_reset_pin $stage1_n "second stage: the first stage's output on both inputs"] \
  [list $ack_gate $ack_seen_pin $running_root "acknowledge: regs_ack OR running"] \
  [list $ack_gate $ack_reset_pin $sync_true "acknowledge: AND req_sync, no reset"] \
  [list $seen_gate $seen_sync_pin $ack_n "freed gate: NOT regs_ack AND running"] \
  [list $access_gate $access_seen_pin $seen_gate_out "access: req_sync AND NOT regs_ack AND running"] \
]
if {[pin_net $seen_gate $seen_reset_pin] ne $running_root} {
  lappend moves [list $seen_gate $seen_reset_pin $running_root "freed gate: running from the reset register's inverter"]
}

set changes [open [file join $folder changes.tsv] w]
puts $changes "instance\tpin\told_net\tnew_net"
set old_nets {}
foreach move $moves {
  lassign $move inst pin net what
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  lappend old_nets $old
  # don't-touch marks of the released layout are lifted for the edit only
  set kept {}
  foreach object [list $inst $net $old] {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend kept $object
    }
  }
  $iterm disconnect
  $iterm connect $net
  foreach object $kept {
    $object setDoNotTouch 1
  }
  puts $changes "[$inst getName]\t$pin\t[$old getName]\t[$net getName]"
  puts [format "eco: %-40s %-3s %-12s -> %-12s %s" [$inst getName] $pin [$old getName] [$net getName] $what]
}
close $changes

# every net that lost a load still has one; req_seen's output keeps only its scan load
foreach net [lsort -unique $old_nets] {
  if {$net eq $seen_n} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [[$iterm getMTerm] getName]
    }
  }
  if {[llength $loads] == 0} {
    fail "net [$net getName] is left without a load"
  }
}
foreach iterm [$seen_n getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
    fail "req_seen still drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
puts "eco: [llength $moves] pins moved, no cell added, removed, moved or resized"
write_def [file join $folder connect.def]
write_verilog [file join $folder connect.v]
