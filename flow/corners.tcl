# Repair after the tree works at both sign-off corners: setup binds at the slow one and the
# macros' hold at the fast one.
proc read_stage_corners {stage} {
  global env tech_lef cell_lefs macro_lefs lib_slow lib_fast
  define_corners slow fast
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib $lib_slow {
    read_liberty -corner slow $lib
  }
  foreach lib $lib_fast {
    read_liberty -corner fast $lib
  }
  read_db [file join $env(BUILD_DIR) $stage $env(DESIGN).odb]
  read_constraints
}

# worst setup and hold over both corners
proc report_slacks {label} {
  puts [format "%s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f ps" $label \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
}

proc write_timing_reports {folder} {
  report_clock_skew > [file join $folder skew.rpt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -group_path_count 50 -format end > [file join $folder timing.rpt]
  report_checks -path_delay min -group_path_count 50 -format end >> [file join $folder timing.rpt]
  report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 >> [file join $folder timing.rpt]
  report_failing_paths -format tsv -file [file join $folder failing_paths.tsv]
}
