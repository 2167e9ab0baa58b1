source $env(TECH_DIR)/tech.tcl
source $env(BLOCK_DIR)/settings.tcl

# the specification's targets
set target_utilization 0.52
set utilization_margin 0.005
set target_aspect 2.0
set aspect_margin 0.01
set target_core_chains 16
set target_ring_chain 16
set chain_spread 0.02
set top_signal_layer M7
set supply_layers {M8 M9}
set supply_pin_layer M9

set floorplan_def build/hlt/floorplan/hlt.def
set placed_def build/hlt/place/hlt.def
if {[info exists env(FLOORPLAN_DEF)]} {
  set floorplan_def $env(FLOORPLAN_DEF)
}
if {[info exists env(PLACED_DEF)]} {
  set placed_def $env(PLACED_DEF)
}

set passed 0
set failed 0
proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    puts "PASS $name: $detail"
    incr passed
  } else {
    puts "FAIL $name: $detail"
    incr failed
  }
}

proc microns {block value} {
  return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

proc center_x {box} {
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc center_y {box} {
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc inside_box {box area} {
  lassign $area x1 y1 x2 y2
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc routing_level {name} {
  set layer [[[ord::get_db] getTech] findLayer $name]
  if {$layer eq "NULL"} {
    error "no layer $name"
  }
  return [$layer getRoutingLevel]
}

foreach path [list $floorplan_def $placed_def] {
  if {![file exists $path]} {
    error "$path does not exist"
  }
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $placed_def
set block [ord::get_db_block]

set floorplan_db [odb::dbDatabase_create]
odb::read_lef $floorplan_db $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  odb::read_lef $floorplan_db $lef
}
set floorplan_block [[odb::read_def [$floorplan_db getTech] $floorplan_def] getBlock]

if {[info exists env(FAULTS)]} {
  source $env(FAULTS)
}

# utilization and outline at the floorplan
set area 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
set core [$floorplan_block getCoreArea]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set utilization [expr {$area / ($core_width * double($core_height))}]
verdict utilization [expr {abs($utilization - $target_utilization) <= $utilization_margin && $core_utilization == $target_utilization}] \
  [format "%.2f%% of the core at the floorplan, setting %.2f, target %.2f%%" [expr {100 * $utilization}] $core_utilization [expr {100 * $target_utilization}]]
set aspect [expr {$core_width / double($core_height)}]
verdict outline [expr {abs($aspect - $target_aspect) <= $aspect_margin * $target_aspect}] \
  [format "core %.2f x %.2f um, aspect %.3f" [microns $floorplan_block $core_width] [microns $floorplan_block $core_height] $aspect]

# macros by master and unit, with the edge that their pins face
# Where the block's settings name replay_stack, the replay buffer is 128x64 macros in stacks, and otherwise
# 256x128 macros in mirrored pairs.
set replay_stacked [info exists replay_stack]
set replay_master [expr {$replay_stacked ? "fakeram7_128x64" : "fakeram_256x128"}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pin_x 0.0
  set pin_count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {$pin_x + [center_x $pin_box]}]
    incr pin_count
  }
  set pin_side [expr {$pin_x / $pin_count < [center_x $box] ? "west" : "east"}]
  set group ""
  switch -glob -- "[[$inst getMaster] getName] [plain_name $inst]" {
    "fakeram7_256x34 u_cmd.*" { set group tagmap }
    "fakeram7_64x256 u_rx_stage.*" { set group staging }
    "fakeram_256x128 u_rob.*" { set group reorder }
    "* u_tx_link.*" {
      if {[[$inst getMaster] getName] eq $replay_master} {
        set group replay
      }
    }
  }
  lappend macros [list [$box xMin] $inst $group $pin_side]
}
set macros [lsort -integer -index 0 $macros]

set problems {}
foreach entry $macros {
  lassign $entry x inst group side
  set box [$inst getBBox]
  if {$group eq ""} {
    lappend problems "[plain_name $inst] belongs to no group"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "[plain_name $inst] leaves the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "[plain_name $inst] is [$inst getPlacementStatus], not fixed"
  }
}
if {$replay_stacked} {
  set macro_count 15
  foreach {group wanted} {tagmap 1 staging 2 replay 8 reorder 4} {
    set found [llength [lsearch -all -index 2 $macros $group]]
    if {$found != $wanted} {
      lappend problems "$found $group macros, not $wanted"
    }
  }
  # stacked macros share an x, so every two macros are compared in x and y
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [lindex $macros $i 1]
    set box [$first getBBox]
    foreach entry [lrange $macros [expr {$i + 1}] end] {
      set other [[lindex $entry 1] getBBox]
      if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
        lappend problems "[plain_name $first] overlaps [plain_name [lindex $entry 1]]"
      }
    }
  }
} else {
  set macro_count 11
  for {set i 0} {$i < [llength $macros] - 1} {incr i} {
    set left [[lindex $macros $i 1] getBBox]
    set right [[lindex $macros [expr {$i + 1}] 1] getBBox]
    if {[$right xMin] < [$left xMax]} {
      lappend problems "[plain_name [lindex $macros $i 1]] overlaps its neighbour"
    }
  }
}

# replay stacks west to east, each the replay macros at one x from the bottom up
# Placement snaps the macros to the routing tracks, so the gap between two of them is held to the settings'
# within half a row.
set stacks {}
if {$replay_stacked} {
  set stack_gap [expr {[info exists replay_stack_gap] ? $replay_stack_gap : 0.0}]
  set gap_tolerance [expr {[microns $block [[[lindex [$block getRows] 0] getSite] getHeight]] / 2.0}]
  set columns [dict create]
  foreach entry [lsearch -all -inline -index 2 $macros replay] {
    dict lappend columns [lindex $entry 0] [list [[[lindex $entry 1] getBBox] yMin] $entry]
  }
  dict for {x levels} $columns {
    set members [lmap level [lsort -integer -index 0 $levels] {lindex $level 1}]
    set bottom [[lindex $members 0 1] getBBox]
    set top [[lindex $members end 1] getBBox]
    set east [tcl::mathfunc::max {*}[lmap entry $members {[[lindex $entry 1] getBBox] xMax}]]
    set sides [lsort -unique [lmap entry $members {lindex $entry 3}]]
    lappend stacks [list $x $east [$bottom yMin] [$top yMax] [join $sides /] $members]
    for {set level 1} {$level < [llength $members]} {incr level} {
      set below [lindex $members [expr {$level - 1}] 1]
      set above [lindex $members $level 1]
      set gap [microns $block [expr {[[$above getBBox] yMin] - [[$below getBBox] yMax]}]]
      if {abs($gap - $stack_gap) > $gap_tolerance} {
        lappend problems [format "%s stands %.3f um above %s, not %.3f um" [plain_name $above] $gap [plain_name $below] $stack_gap]
      }
    }
    if {[llength $members] != $replay_stack} {
      lappend problems [format "replay stack at %.2f um holds %d macros, not %d" [microns $block $x] [llength $members] $replay_stack]
    }
  }
}

set counts {}
foreach group {tagmap staging replay reorder} {
  set members [lsearch -all -inline -index 2 $macros $group]
  set span($group) [list [lindex $members 0 0] [[lindex $members end 1] getBBox]]
  lappend counts "$group [llength $members]"
}
set passed_macros "[llength $macros] macros ([join $counts ", "]), fixed, in the core, apart"
if {$replay_stacked} {
  append passed_macros ", replay in [llength $stacks] stacks of $replay_stack"
}
verdict macros [expr {[llength $problems] == 0 && [llength $macros] == $macro_count}] \
  [expr {[llength $problems] ? [join $problems "; "] : $passed_macros}]

# halos: no row and no cell but taps within each macro's keep-out
lassign $macro_halo halo_x halo_y
set halo_x [expr {round($halo_x * [$block getDbUnitsPerMicron]) - 1}]
set halo_y [expr {round($halo_y * [$block getDbUnitsPerMicron]) - 1}]
set problems {}
foreach entry $macros {
  set macro [lindex $entry 1]
  set box [$macro getBBox]
  set keepout [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  foreach row [$block getRows] {
    if {[inside_box [$row getBBox] $keepout]} {
      lappend problems "row [$row getName] inside the keep-out of [plain_name $macro]"
      break
    }
  }
  foreach inst [$block getInsts] {
    if {$inst eq $macro || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[inside_box [$inst getBBox] $keepout]} {
      lappend problems "[plain_name $inst] inside the keep-out of [plain_name $macro]"
      break
    }
  }
}
verdict keepouts [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "no row or cell within [lindex $macro_halo 0] um (x) and [lindex $macro_halo 1] um (y) of any macro"}]

# mirrored pairs face their channel, the tag map faces the open west end
set problems {}
foreach group [expr {$replay_stacked ? {staging reorder} : {staging replay reorder}}] {
  set members [lsearch -all -inline -index 2 $macros $group]
  foreach {left right} $members {
    lassign $left left_x left_inst left_group left_side
    lassign $right right_x right_inst right_group right_side
    set channel [microns $block [expr {[[$right_inst getBBox] xMin] - [[$left_inst getBBox] xMax]}]]
    set wanted [expr {$group eq "staging" ? $staging_channel : $buffer_channel}]
    if {$left_side ne "east" || $right_side ne "west" || $channel < $wanted - 0.01} {
      lappend problems [format "%s and %s: pins %s and %s, channel %.2f um" [plain_name $left_inst] [plain_name $right_inst] $left_side $right_side $channel]
    }
  }
}
set tagmap_entry [lindex [lsearch -all -inline -index 2 $macros tagmap] 0]
set tagmap_box [[lindex $tagmap_entry 1] getBBox]
set tagmap_room [microns $block [expr {[$tagmap_box xMin] - [$core xMin]}]]
if {[lindex $tagmap_entry 3] ne "west" || $tagmap_room < $tagmap_channel - 0.01} {
  lappend problems [format "tag map pins face %s with %.2f um to the core edge" [lindex $tagmap_entry 3] $tagmap_room]
}
set passed_orientation "each pair's pins face its own channel, the tag map's face west"

# With shared channels the west stack's pins face east across one channel to the east stack's. With own
# channels every stack's pins face west, with room for its channel up to the next macro or the core edge.
if {$replay_stacked} {
  switch $replay_channels {
    shared {
      foreach {west east} $stacks {
        if {$east eq ""} {
          lappend problems [format "replay stack at %.2f um shares its channel with no stack" [microns $block [lindex $west 0]]]
          continue
        }
        set channel [microns $block [expr {[lindex $east 0] - [lindex $west 1]}]]
        if {[lindex $west 4] ne "east" || [lindex $east 4] ne "west" || $channel < $replay_channel - 0.01} {
          lappend problems [format "replay stacks at %.2f and %.2f um: pins %s and %s, channel %.2f um" [microns $block [lindex $west 0]] \
            [microns $block [lindex $east 0]] [lindex $west 4] [lindex $east 4] $channel]
        }
      }
      set passed_orientation [format "each pair's pins face its own channel, the replay stacks' face one shared channel of at least %.2f um, the tag map's face west" $replay_channel]
    }
    own {
      foreach stack $stacks {
        lassign $stack west_x east_x bottom top side
        set edge [$core xMin]
        foreach entry $macros {
          set box [[lindex $entry 1] getBBox]
          if {[$box xMax] <= $west_x && [$box yMin] < $top && [$box yMax] > $bottom} {
            set edge [expr {max($edge, [$box xMax])}]
          }
        }
        set room [microns $block [expr {$west_x - $edge}]]
        if {$side ne "west" || $room < $replay_channel - 0.01} {
          lappend problems [format "replay stack at %.2f um: pins %s with %.2f um on its west" [microns $block $west_x] $side $room]
        }
      }
      set passed_orientation [format "each pair's pins face its own channel, each replay stack's face a channel of at least %.2f um on its west, the tag map's face west" $replay_channel]
    }
    default {
      lappend problems "replay_channels is $replay_channels, neither shared nor own"
    }
  }
}
verdict macro_orientation [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join $problems "; "] : $passed_orientation}]

# west to east: tag map and staging, replay over the middle, reorder
set problems {}
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
if {!([[lindex $span(staging) 1] xMax] <= [lindex $span(replay) 0] && [[lindex $span(replay) 1] xMax] <= [lindex $span(reorder) 0])} {
  lappend problems "groups are not in the order staging, replay, reorder"
}
if {!([lindex $span(replay) 0] <= $middle && $middle <= [[lindex $span(replay) 1] xMax])} {
  lappend problems "replay [expr {$replay_stacked ? "stacks" : "pairs"}] do not span the middle of the core"
}
set band [expr {([$core yMin] + [$core yMax]) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach entry $macros {
  set box [[lindex $entry 1] getBBox]
  if {!$replay_stacked || [lindex $entry 2] ne "replay"} {
    if {abs([center_y $box] - $band) > $row_height} {
      lappend problems "[plain_name [lindex $entry 1]] is off the middle band"
    }
  }
}
foreach stack $stacks {
  lassign $stack west_x east_x bottom top
  if {abs(($bottom + $top) / 2 - $band) > $row_height} {
    lappend problems [format "replay stack at %.2f um is off the middle band" [microns $block $west_x]]
  }
}
verdict macro_order [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join $problems "; "] : "tag map and staging, replay across the middle, reorder in the east, all centred on the band"}]

# pin sides and layers
set die [$block getDieArea]
set problems {}
set south {}
set north {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength $pins] != 1} {
    lappend problems "$name has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box yMin] == [$die yMin]} {
    set side south
    lappend south [list [center_x $box] $name]
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
    lappend north [list [center_x $box] $name]
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } else {
    set side inside
  }
  switch -glob -- $name {
    phy_* { set wanted south }
    mc_* { set wanted north }
    default { set wanted west }
  }
  if {$side ne $wanted} {
    lappend problems "$name on the $side edge, not $wanted"
  }
  if {[routing_level $layer] > [routing_level $top_signal_layer]} {
    lappend problems "$name on $layer"
  }
}
verdict pin_sides [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "PHY south, controller north, clocks, resets, ring and scan west, all on $top_signal_layer or below"}]

# PHY lanes west to east, each lane's receive and transmit bits in one run
set problems {}
set lanes {}
foreach entry [lsort -integer -index 0 $south] {
  if {[regexp {^phy_[rt]x_flit\[([0-9]+)\]$} [lindex $entry 1] -> bit]} {
    lappend lanes [expr {$bit / $phy_lane_bits}]
  }
}
set runs [lsort -unique $lanes]
set previous -1
set seen {}
foreach lane $lanes {
  if {$lane != $previous} {
    if {$lane in $seen} {
      lappend problems "lane $lane is split"
    } elseif {$lane < $previous} {
      lappend problems "lane $lane lies east of lane $previous"
    }
    lappend seen $lane
    set previous $lane
  }
}
set command_east 0
set response_west [$die xMax]
foreach entry $north {
  lassign $entry x name
  if {[string match mc_cmd_* $name]} {
    set command_east [expr {max($command_east, $x)}]
  } else {
    set response_west [expr {min($response_west, $x)}]
  }
}
if {$command_east >= $response_west} {
  lappend problems "command pins reach east of the first read-response pin"
}
if {[lindex $span(staging) 0] >= $command_east} {
  lappend problems "staging is not under the command pins"
}
if {[[lindex $span(reorder) 1] xMax] <= $response_west} {
  lappend problems "reorder buffer is not under the read-response pins"
}
verdict pin_order [expr {[llength $problems] == 0 && [llength $runs] == $phy_lanes}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "[llength $runs] PHY lanes in order from the west, command pins north-west, read response north-east"}]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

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
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } else {
      set inputs [single_input $inst]
      if {$inputs eq ""} {
        return ""
      }
      set iterm $inputs
    }
  }
  return ""
}

# the one connected input of a buffer or inverter, else nothing
proc single_input {inst} {
  set inputs {}
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
      lappend inputs $pin
    }
  }
  if {[llength $inputs] == 1 && [llength [$inst getITerms]] <= 4} {
    return [lindex $inputs 0]
  }
  return ""
}

# scan inputs and scan outputs reached from a net through buffers and inverters
proc scan_loads {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[single_input $inst] eq $iterm && ![[$inst getMaster] isSequential]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# whether a flop's data input comes from a flop of another clock within a few gates
proc crosses_clocks {inst clock} {
  set queue [list [list [$inst findITerm D] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item iterm depth
    set net [$iterm getNet]
    if {$net eq "NULL" || $depth > 3} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set source [$driver getInst]
    if {[string match SDFH* [[$source getMaster] getName]]} {
      if {[clock_root [$source findITerm CLK]] ne $clock} {
        return 1
      }
      continue
    }
    foreach pin [$source getITerms] {
      if {[$pin isInputSignal]} {
        lappend queue [list $pin [expr {$depth + 1}]]
      }
    }
  }
  return 0
}

# whether a flop's output reaches the data input of one flop alone, through at most a
# reset gate, as a synchronizer's first stage does
proc feeds_one_flop {inst} {
  set output [$inst findITerm QN]
  for {set depth 0} {$depth < 2} {incr depth} {
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return 0
    }
    set load [lindex $loads 0]
    set cell [$load getInst]
    if {[string match SDFH* [[$cell getMaster] getName]]} {
      return [expr {[[$load getMTerm] getName] eq "D"}]
    }
    set output ""
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {$output eq "" || [$output getNet] eq "NULL"} {
      return 0
    }
  }
  return 0
}

# Why a flop outside the chains is no unused spare, or "" when it is one: D, SI and SE on its own
# group's tie-low, driven by one tie-low cell, and QN open.
proc spare_fault {inst} {
  if {![regexp {^spare_g([0-9]+)_flop[0-9]+$} [plain_name $inst] -> group]} {
    return "no spare flop"
  }
  set tie spare_g${group}_lo
  set faults {}
  foreach pin {D SI SE} {
    set net [[$inst findITerm $pin] getNet]
    set name [expr {$net eq "NULL" ? "no net" : [plain_name $net]}]
    if {$name ne $tie} {
      lappend faults "$pin on $name, not $tie"
    }
  }
  set tie_net [[$inst getBlock] findNet $tie]
  set drivers {}
  if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [[$iterm getInst] getMaster]
      }
    }
  }
  if {[llength $drivers] != 1 || ![string match TIELO* [[lindex $drivers 0] getName]]} {
    lappend faults "$tie is driven by [llength $drivers] cells, not by one tie-low cell"
  }
  set net [[$inst findITerm QN] getNet]
  if {$net ne "NULL"} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads} {
      lappend faults "QN drives $loads load[expr {$loads > 1 ? "s" : ""}] on [plain_name $net]"
    }
  }
  return [join $faults ", "]
}

# The spare flops that a metal-only change uses, from the table of its stage script, which is read without
# running the script. A table that cannot be read fails the check.
proc used_spare_flops {path} {
  if {![file exists $path]} {
    puts "FAIL scan_chains: $path does not exist"
    exit 1
  }
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel
  set start [lsearch -regexp $lines {^set spare_map \{\s*$}]
  if {$start < 0} {
    puts "FAIL scan_chains: no spare_map table in $path"
    exit 1
  }
  set command ""
  foreach line [lrange $lines $start end] {
    append command $line "\n"
    if {[info complete $command]} {
      break
    }
  }
  set reader [interp create -safe]
  if {![info complete $command] || [catch {$reader eval $command} table]} {
    puts "FAIL scan_chains: unparsed spare_map table in $path"
    exit 1
  }
  interp delete $reader
  set flops {}
  foreach row $table {
    if {[catch {llength $row} length] || $length != 4 || ![regexp {^spare_g[0-9]+_} [lindex $row 1]]} {
      puts "FAIL scan_chains: unparsed spare_map row in $path: [string range $row 0 79]"
      exit 1
    }
    if {[regexp {^spare_g[0-9]+_flop[0-9]+$} [lindex $row 1]] && [lindex $row 1] ni $flops} {
      lappend flops [lindex $row 1]
    }
  }
  if {![llength $table]} {
    puts "FAIL scan_chains: the spare_map table in $path has no rows"
    exit 1
  }
  return $flops
}
set spare_table ""
if {[info exists env(SPARE_MAP_SCRIPT)]} {
  set spare_table $env(SPARE_MAP_SCRIPT)
}
set used_flops [expr {$spare_table eq "" ? {} : [used_spare_flops $spare_table]}]

# scan chains from each scan_in to its scan_out
set problems {}
set chained [dict create]
set lengths {}
for {set chain 0} {$chain <= $target_ring_chain} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend problems "scan_in\[$chain\] drives nothing"
    lappend lengths 0
    continue
  }
  set net [$port getNet]
  set flops {}
  set ended ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend problems "chain $chain forks or breaks after [llength $flops] flops ([llength $loads] scan loads)"
      break
    }
    set load [lindex $loads 0]
    if {[string match *dbBTerm* $load]} {
      set ended [$load getName]
      break
    }
    set flop [$load getInst]
    if {[dict exists $chained $flop]} {
      lappend problems "chain $chain loops back to [plain_name $flop]"
      break
    }
    dict set chained $flop $chain
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  lappend lengths [llength $flops]
  if {$ended ne "" && $ended ne "scan_out\[$chain\]"} {
    lappend problems "chain $chain ends at $ended"
  }
  set clocks [lsort -unique [lmap flop $flops {clock_root [$flop findITerm CLK]}]]
  set wanted [expr {$chain == $target_ring_chain ? "ring_clk" : "clk"}]
  if {$clocks ne $wanted} {
    lappend problems "chain $chain is clocked by [join $clocks {, }], not $wanted"
  }
  if {[llength $flops]} {
    set last [lindex $flops end]
    if {[regexp $scan_sync_first_stage [plain_name $last]] || ([crosses_clocks $last $wanted] && [feeds_one_flop $last])} {
      lappend problems "chain $chain ends on the synchronizer stage [plain_name $last]"
    }
  }
}
set unchained 0
set spares 0
set used_spares {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      lappend problems "[plain_name $inst] is no scan flop"
    } elseif {![dict exists $chained $inst]} {
      set fault [spare_fault $inst]
      if {$fault eq ""} {
        incr spares
        continue
      }
      incr unchained
      if {$fault ne "no spare flop"} {
        lappend used_spares "spare flop [plain_name $inst] is outside every chain with $fault"
      }
    }
  }
}
if {$unchained} {
  lappend problems "$unchained scan flops are in no chain"
}
set problems [concat $problems $used_spares]

# spare flops inside the chains, each of them in the table where one is given
set stitched {}
dict for {flop chain} $chained {
  set name [plain_name $flop]
  if {[regexp {^spare_g[0-9]+_flop[0-9]+$} $name]} {
    if {$spare_table ne "" && $name ni $used_flops} {
      lappend problems "spare flop $name is in chain $chain but not in the table of $spare_table"
    } else {
      lappend stitched "$name in chain $chain of [lindex $lengths $chain] flops"
    }
  }
}
foreach name $used_flops {
  set flop [$block findInst $name]
  if {$flop eq "NULL"} {
    lappend problems "used spare flop $name is not in the layout"
  } elseif {![dict exists $chained $flop]} {
    lappend problems "used spare flop $name is in no chain"
  }
}
set core_lengths [lrange $lengths 0 [expr {$target_core_chains - 1}]]
set shortest [tcl::mathfunc::min {*}$core_lengths]
set longest [tcl::mathfunc::max {*}$core_lengths]
if {$longest - $shortest > max(2, $chain_spread * $longest) || $scan_core_chains != $target_core_chains} {
  lappend problems "core chains run from $shortest to $longest flops"
}
set passed_chains "$target_core_chains core chains of $shortest to $longest flops on clk, chain $target_ring_chain of [lindex $lengths end] on ring_clk, none ends on a synchronizer"
if {$spares} {
  append passed_chains ", $spares unused spare flops outside them"
}
if {[llength $stitched]} {
  append passed_chains ", used spare flop[expr {[llength $stitched] > 1 ? "s" : ""}] [join $stitched {, }]"
}
verdict scan_chains [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : $passed_chains}]

# scan_en reaches every scan enable through a buffer tree
set problems {}
set enable [[$block findBTerm scan_en] getNet]
set widest 0
set reached 0
set queue [list [list $enable 0]]
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net inversions
  set widest [expr {max($widest, [llength [$net getITerms]])}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SE"} {
      incr reached
      if {$inversions % 2} {
        lappend problems "[plain_name $inst] gets scan_en inverted"
      }
    } elseif {[single_input $inst] eq $iterm && ![[$inst getMaster] isSequential]} {
      set inverting [string match *INV* [[$inst getMaster] getName]]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$inversions + $inverting}]]
        }
      }
    }
  }
}
set scan_flops [dict size $chained]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr gates
  }
}
if {$reached < $scan_flops} {
  lappend problems "scan_en reaches $reached scan enables of $scan_flops scan flops"
}
if {$widest > $max_fanout + 1} {
  lappend problems "a net of the scan_en tree has $widest pins"
}
verdict scan_enable [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "scan_en reaches $reached scan enables, the widest net of its tree has $widest pins"}]

# routing layers: signals to M7, supplies on M8 and M9 with their pins on M9
set problems {}
if {[routing_level $signal_layer_max] > [routing_level $top_signal_layer] || [routing_level $clock_layer_max] > [routing_level $top_signal_layer]} {
  lappend problems "signals may route up to $signal_layer_max, clocks to $clock_layer_max"
}
if {[routing_level $signal_layer_min] < 1} {
  lappend problems "signals start below M1"
}
if {[lsort $power_layers] ne [lsort $supply_layers]} {
  lappend problems "supply layers are $power_layers"
}
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  if {$net eq "NULL"} {
    lappend problems "no $supply net"
    continue
  }
  set layers {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  foreach layer $supply_layers {
    if {$layer ni $layers} {
      lappend problems "$supply has no straps on $layer"
    }
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  if {[lsort -unique $pin_layers] ne $supply_pin_layer} {
    lappend problems "$supply pins on [join [lsort -unique $pin_layers] {, }]"
  }
}
verdict routing_layers [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join $problems "; "] : "signals $signal_layer_min to $signal_layer_max, straps on [join $supply_layers { and }], supply pins on $supply_pin_layer"}]

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
