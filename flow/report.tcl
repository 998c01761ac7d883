# -----------------------------------------------------------------------------
# report.tcl
# Extraction and timing summary of a stage
# -----------------------------------------------------------------------------

# One SPEF a corner, each from that corner's extraction rules, read into
# its own corner
proc extract_corners {stem} {
  global extraction_rules
  dict for {corner rules} $extraction_rules {
    extract_parasitics -ext_model_file $rules
    write_spef ${stem}_$corner.spef
    read_spef -corner $corner ${stem}_$corner.spef
  }
}

# Worst slack in one scene, from the worst path of every group
proc scene_worst_slack {scene side} {
  with_output_to_variable text [list report_checks -path_delay $side -scenes $scene \
    -group_path_count 1 -format full -digits 2]
  set worst ""
  foreach {match value} [regexp -all -inline {(-?[0-9]+\.[0-9]+)\s+slack \((?:MET|VIOLATED)\)} $text] {
    if {$worst eq "" || $value < $worst} {
      set worst $value
    }
  }
  if {$worst eq ""} {
    error "report: no slack found for $side paths in scene $scene"
  }
  return $worst
}

proc stage_report {stage} {
  global reports_dir

  report_checks -path_delay max -scenes ss -group_path_count 5 \
    -fields {slew capacitance fanout} > $reports_dir/${stage}_setup_ss.rpt
  report_checks -path_delay min -scenes ff -group_path_count 5 \
    -fields {slew capacitance fanout} > $reports_dir/${stage}_hold_ff.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports_dir/${stage}_electrical.rpt
  report_clock_latency > $reports_dir/${stage}_clock_latency.rpt
  report_clock_skew -setup > $reports_dir/${stage}_clock_skew.rpt
  report_clock_skew -hold >> $reports_dir/${stage}_clock_skew.rpt

  # Setup binds at SS and hold at FF. TNS is taken over both scenes, where
  # every setup end is worst at SS.
  with_output_to_variable setup_tns {report_tns -max -digits 1}
  with_output_to_variable hold_tns  {report_tns -min -digits 1}
  set lines [list \
    [format "%-28s %10.1f ps" "setup WNS at SS"  [scene_worst_slack ss max]] \
    [format "%-28s %10s ps"   "setup TNS"        [lindex $setup_tns end]] \
    [format "%-28s %10.1f ps" "hold WNS at FF"   [scene_worst_slack ff min]] \
    [format "%-28s %10.1f ps" "hold WNS at SS"   [scene_worst_slack ss min]] \
    [format "%-28s %10s ps"   "hold TNS"         [lindex $hold_tns end]]]
  set report [open $reports_dir/${stage}_summary.rpt w]
  foreach line $lines {
    puts "$stage: $line"
    puts $report $line
  }
  close $report
  report_design_area
}
