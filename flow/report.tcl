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

# estimate is the option of the stage's wire estimate (-placement or
# -global_routing), or empty where the wires are extracted. The estimate
# leaves out wires of nets under a constant, so it is made again for the
# electrical report with scan_en free.
proc stage_report {stage {estimate ""}} {
  global reports_dir

  report_checks -path_delay max -scenes ss -group_path_count 5 \
    -fields {slew capacitance fanout} > $reports_dir/${stage}_setup_ss.rpt
  report_checks -path_delay min -scenes ff -group_path_count 5 \
    -fields {slew capacitance fanout} > $reports_dir/${stage}_hold_ff.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports_dir/${stage}_electrical.rpt
  unset_case_analysis [get_ports scan_en]
  if {$estimate ne ""} {
    estimate_parasitics $estimate
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports_dir/${stage}_electrical_scan_free.rpt
  set_case_analysis 0 [get_ports scan_en]
  if {$estimate ne ""} {
    estimate_parasitics $estimate
  }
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

# Hold on the shift paths with scan_en free: the scan inputs, and the data
# pins behind the scan muxes. Slack is the worse of the two corners.
proc shift_hold_report {stage} {
  global reports_dir hold_margin
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend names [$inst getName]/SI
    } elseif {[string match DFFASRHQN* $master]} {
      lappend names [$inst getName]/D
    }
  }
  unset_case_analysis [get_ports scan_en]
  set worst ""
  set failing 0
  set close 0
  set total 0.0
  foreach pin [get_pins $names] {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || abs($slack) > 1e20} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      incr failing
      set total [expr {$total + $slack}]
    }
    if {$slack < $hold_margin} {
      incr close
    }
  }
  set_case_analysis 0 [get_ports scan_en]
  set line [format "shift hold: %d scan ends, worst %.1f ps, %d failing, %d under the %g ps margin, TNS %.1f ps" \
    [llength $names] $worst $failing $close $hold_margin $total]
  puts "$stage: $line"
  set report [open $reports_dir/${stage}_shift_hold.rpt w]
  puts $report $line
  close $report
}

# Hold buffers by the pins that they lead to through other buffers: scan
# inputs alone (the shift paths), other pins alone, or both
proc hold_buffer_report {stage} {
  global reports_dir
  set counts [dict create shift 0 functional 0 both 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]]} {
      continue
    }
    set queue [list [[$inst findITerm Y] getNet]]
    set scan 0
    set other 0
    while {[llength $queue]} {
      set net   [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {[llength [$net getBTerms]]} {
        incr other
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {[regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
          lappend queue [[$load findITerm Y] getNet]
        } elseif {$pin eq "SI" || ($pin eq "B2" && [string match *_scan_mux [$load getName]])} {
          incr scan
        } else {
          incr other
        }
      }
    }
    dict incr counts [expr {$scan && $other ? "both" : ($scan ? "shift" : "functional")}]
  }
  set line [format "hold buffers: %d on shift paths alone, %d on functional paths alone, %d on both" \
    [dict get $counts shift] [dict get $counts functional] [dict get $counts both]]
  puts "$stage: $line"
  set report [open $reports_dir/${stage}_hold_buffers.rpt w]
  puts $report $line
  close $report
}
