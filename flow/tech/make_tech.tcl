if {[llength $argv] < 2} {
  puts stderr "usage: tclsh make_tech.tcl OUT_DIR VT_TAG..."
  exit 2
}
set out_dir [lindex $argv 0]
set vt_tags [lrange $argv 1 end]

foreach name {FLOW_HOME PDK_ROOT} {
  if {![info exists env($name)] || $env($name) eq ""} {
    puts stderr "make_tech: $name is not set"
    exit 1
  }
}
set platform_dir [file join $env(FLOW_HOME) platforms asap7]
set pdk_dir [file join $env(PDK_ROOT) asap7]
set kit_files {}

proc fail {message} {
  puts stderr "make_tech: $message"
  exit 1
}

proc kit_file {path} {
  global kit_files
  if {![file isfile $path]} {
    fail "missing kit file $path"
  }
  if {$path ni $kit_files} {
    lappend kit_files $path
  }
  return $path
}

proc read_text {path} {
  set channel [open [kit_file $path] r]
  set text [read $channel]
  close $channel
  return $text
}

# a file is rewritten only when its content changes, so its date follows its content
proc write_if_changed {path text} {
  if {[file exists $path]} {
    set channel [open $path r]
    set old [read $channel]
    close $channel
    if {$old eq $text} {
      return
    }
  }
  set channel [open $path.new w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $path.new $path
}

# platform settings
set config {}
set config_text [string map [list "\\\n" " "] [read_text [file join $platform_dir config.mk]]]
foreach line [split $config_text "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*(\+=|\?=|=)\s*(.*?)\s*$} $line -> name op value]} {
    if {$op eq "+=" && [dict exists $config $name]} {
      dict append config $name " $value"
    } elseif {$op ne "?=" || ![dict exists $config $name]} {
      dict set config $name $value
    }
  }
}
foreach name {DONT_USE_CELLS PLACE_SITE WC_NLDM_LIB_FILES_T BC_NLDM_LIB_FILES_T TC_NLDM_LIB_FILES_T FILL_CELLS_T} {
  if {![dict exists $config $name]} {
    fail "config.mk has no $name"
  }
}

set vt_names {L LVT R RVT SL SLVT}
foreach tag $vt_tags {
  if {![dict exists $vt_names $tag]} {
    fail "unknown threshold tag $tag"
  }
}
set primary [lindex $vt_tags 0]

# liberty by corner, standard cells first because the first file sets the units
# A block with other macros names them in TECH_MACROS; the default is release 1.0's three.
set macros {fakeram_256x128 fakeram7_64x256 fakeram7_256x34}
if {[info exists env(TECH_MACROS)] && $env(TECH_MACROS) ne ""} {
  set macros $env(TECH_MACROS)
}
set lib_dir [file join $platform_dir lib NLDM]
foreach {corner template} {slow WC_NLDM_LIB_FILES_T fast BC_NLDM_LIB_FILES_T typical TC_NLDM_LIB_FILES_T} {
  set files {}
  foreach tag $vt_tags {
    set pattern [dict get $config $template]
    set pattern [string map [list {$(LIB_DIR)} $lib_dir PLACEHOLDER $tag] $pattern]
    foreach path $pattern {
      lappend files [kit_file $path]
    }
  }
  foreach macro $macros {
    lappend files [kit_file [file join $lib_dir $macro.lib]]
  }
  set libs($corner) $files
}

# views
set tech_lef [kit_file [file join $platform_dir lef asap7_tech_1x_201209.lef]]
set cell_lefs {}
set cell_gds {}
set cell_netlists {}
foreach tag $vt_tags {
  lappend cell_lefs [kit_file [file join $platform_dir lef asap7sc7p5t_28_${tag}_1x_220121a.lef]]
  lappend cell_gds [kit_file [file join $platform_dir gds asap7sc7p5t_28_${tag}_220121a.gds]]
  lappend cell_netlists [kit_file [file join $pdk_dir netlist asap7sc7p5t_28_${tag}.cdl]]
}
set macro_lefs {}
foreach macro $macros {
  lappend macro_lefs [kit_file [file join $platform_dir lef $macro.lef]]
}
set rc_script [kit_file [file join $platform_dir setRC.tcl]]
set rcx_rules [kit_file [file join $platform_dir rcx_patterns.rules]]

set lef_cells {}
foreach lef $cell_lefs {
  foreach {- name} [regexp -all -inline -line {^MACRO\s+(\S+)} [read_text $lef]] {
    lappend lef_cells $name
  }
}
set site [dict get $config PLACE_SITE]
if {![regexp -line "^SITE\\s+$site\\s*\$" [read_text [lindex $cell_lefs 0]]]} {
  fail "site $site is not in [lindex $cell_lefs 0]"
}

# layer stack
set stack {}
set layer_lines [split [read_text $tech_lef] "\n"]
set current ""
foreach line $layer_lines {
  if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
    set current $name
    continue
  }
  if {$current eq ""} continue
  if {[regexp {^\s*TYPE\s+ROUTING\s*;} $line]} {
    lappend stack $current
  } elseif {[regexp {^\s*DIRECTION\s+(\w+)\s*;} $line -> direction]} {
    set layer_direction($current) [string tolower $direction]
  } elseif {[regexp {^\s*PITCH\s+([0-9.]+)\s*([0-9.]*)\s*;} $line -> pitch_x pitch_y]} {
    set layer_pitch($current) [list $pitch_x $pitch_y]
  } elseif {[regexp {^\s*WIDTH\s+([0-9.]+)\s*;} $line -> width]} {
    set layer_width($current) $width
  } elseif {[regexp "^END\\s+$current\\s*\$" $line]} {
    set current ""
  }
}
set routing_stack {M1 M2 M3 M4 M5 M6 M7 M8 M9}
foreach layer $routing_stack {
  if {$layer ni $stack || ![info exists layer_direction($layer)] || ![info exists layer_pitch($layer)]} {
    fail "routing layer $layer is incomplete in $tech_lef"
  }
  # a pair of pitches is x then y, and tracks run across the other axis
  lassign $layer_pitch($layer) pitch_x pitch_y
  if {$pitch_y ne "" && $layer_direction($layer) eq "horizontal"} {
    set layer_pitch($layer) $pitch_y
  } else {
    set layer_pitch($layer) $pitch_x
  }
}

# tracks: the kit's own, without the pad layer
set tracks_text ""
foreach line [split [read_text [file join $platform_dir openRoad make_tracks.tcl]] "\n"] {
  if {[regexp {^\s*make_tracks\s+(\S+)} $line -> layer] && $layer in $routing_stack} {
    append tracks_text "$line\n"
  }
}

# tap distance from the kit's tap script
if {![regexp {\-distance\s+([0-9.]+)} [read_text [file join $platform_dir openRoad tapcell.tcl]] -> tap_distance]} {
  fail "no tap distance in the kit's tapcell.tcl"
}

# cell roles
proc cells {names tags} {
  set result {}
  foreach tag $tags {
    foreach name $names {
      lappend result ${name}_ASAP7_75t_$tag
    }
  }
  return $result
}
set tap_cell [cells TAPCELL $primary]
set tie_high [list [cells TIEHIx1 $primary] H]
set tie_low [list [cells TIELOx1 $primary] L]
set filler_cells {}
foreach name [dict get $config FILL_CELLS_T] {
  foreach tag $vt_tags {
    lappend filler_cells $name$tag
  }
}
set cts_buffers [cells {BUFx4 BUFx8 BUFx12 BUFx16f} $primary]
set cts_root_buffer [cells BUFx24 $primary]
set cts_inverters [cells {CKINVDCx8 CKINVDCx12 CKINVDCx16 CKINVDCx20} $primary]
# Hold repair takes its buffer from the least leaky threshold among those allowed, so the delay cells are
# freed in every threshold of the set.
set hold_cells [cells {HB1xp67 HB2xp67 HB3xp67 HB4xp67} $vt_tags]
set clock_gate ICGx1_ASAP7_75t_R
set scan_pairs {}
foreach tag $vt_tags {
  foreach size {1 2 3} {
    lappend scan_pairs DFFHQNx${size}_ASAP7_75t_$tag SDFHx${size}_ASAP7_75t_$tag
  }
}
foreach cell [concat $tap_cell [lindex $tie_high 0] [lindex $tie_low 0] $filler_cells $cts_buffers \
    $cts_root_buffer $cts_inverters $hold_cells $clock_gate $scan_pairs] {
  if {$cell ni $lef_cells} {
    fail "role cell $cell is not in the cell LEFs"
  }
}

# don't use: the kit's list, then what scan replacement and the clocking plan rule out
set dont_use [dict get $config DONT_USE_CELLS]
lappend dont_use DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx*
set dont_use_text ""
foreach pattern $dont_use {
  append dont_use_text "$pattern\n"
}

file mkdir $out_dir

set tcl ""
append tcl "set platform_dir $platform_dir\n"
append tcl "set vt_tags [list $vt_tags]\n"
append tcl "set tech_lef $tech_lef\n"
append tcl "set cell_lefs [list $cell_lefs]\n"
append tcl "set macro_lefs [list $macro_lefs]\n"
append tcl "set cell_gds [list $cell_gds]\n"
append tcl "set cell_netlists [list $cell_netlists]\n"
append tcl "set macros [list $macros]\n"
append tcl "set lib_slow [list $libs(slow)]\n"
append tcl "set lib_fast [list $libs(fast)]\n"
append tcl "set lib_typical [list $libs(typical)]\n"
append tcl "set rc_script $rc_script\n"
append tcl "set rcx_rules $rcx_rules\n"
append tcl "set tracks_script [file join $out_dir make_tracks.tcl]\n"
append tcl "set site $site\n"
append tcl "set routing_stack [list $routing_stack]\n"
foreach layer $routing_stack {
  append tcl "set layer_direction($layer) $layer_direction($layer)\n"
  append tcl "set layer_pitch($layer) $layer_pitch($layer)\n"
}
append tcl "set pin_layer M1\n"
append tcl "set signal_layer_min M2\n"
append tcl "set signal_layer_max M7\n"
append tcl "set clock_layer_min M4\n"
append tcl "set clock_layer_max M7\n"
append tcl "set power_layers {M8 M9}\n"
append tcl "set io_layer_horizontal M4\n"
append tcl "set io_layer_vertical M5\n"
append tcl "set tap_cell $tap_cell\n"
append tcl "set tap_distance $tap_distance\n"
append tcl "set tie_high [list $tie_high]\n"
append tcl "set tie_low [list $tie_low]\n"
append tcl "set filler_cells [list $filler_cells]\n"
append tcl "set cts_buffers [list $cts_buffers]\n"
append tcl "set cts_root_buffer $cts_root_buffer\n"
append tcl "set cts_inverters [list $cts_inverters]\n"
append tcl "set hold_cells [list $hold_cells]\n"
append tcl "set clock_gate $clock_gate\n"
append tcl "set scan_pairs [list $scan_pairs]\n"
append tcl "set dont_use [list $dont_use]\n"

set make ""
append make "PLATFORM_DIR := $platform_dir\n"
append make "VT_TAGS := $vt_tags\n"
append make "TECH_LEF := $tech_lef\n"
append make "CELL_LEFS := $cell_lefs\n"
append make "MACRO_LEFS := $macro_lefs\n"
append make "CELL_GDS := $cell_gds\n"
append make "CELL_NETLISTS := $cell_netlists\n"
append make "MACROS := $macros\n"
append make "LIB_SLOW := $libs(slow)\n"
append make "LIB_FAST := $libs(fast)\n"
append make "LIB_TYPICAL := $libs(typical)\n"
append make "RC_SCRIPT := $rc_script\n"
append make "RCX_RULES := $rcx_rules\n"
append make "TRACKS_SCRIPT := [file join $out_dir make_tracks.tcl]\n"
append make "SITE := $site\n"
append make "TAP_CELL := $tap_cell\n"
append make "TAP_DISTANCE := $tap_distance\n"
append make "FILLER_CELLS := $filler_cells\n"
append make "CLOCK_GATE := $clock_gate\n"
append make "DONT_USE := $dont_use\n"

write_if_changed [file join $out_dir tech.tcl] $tcl
write_if_changed [file join $out_dir tech.mk] $make
write_if_changed [file join $out_dir make_tracks.tcl] $tracks_text
write_if_changed [file join $out_dir dont_use.txt] $dont_use_text
foreach corner {slow fast typical} {
  write_if_changed [file join $out_dir lib_$corner.txt] "[join $libs($corner) \n]\n"
}
write_if_changed [file join $out_dir kit_files.txt] "[join [lsort $kit_files] \n]\n"
