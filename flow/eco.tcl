# -----------------------------------------------------------------------------
# eco.tcl
# The routed database: leftover routing violations written down, parasitics
# extracted at both corners, setup repaired by threshold swaps, and timing
# reported
# -----------------------------------------------------------------------------
#
# This stage moves no cell and changes no wire. Every way tried of changing
# the routed database's wires made its route worse, since the router takes
# any new global route of it badly (trials on the route of run ci2-a8a7a3c,
# which had 5 violations, none of them a short):
#   - cells within 1.5 um of each violation moved apart (padding, every
#     other cell locked), their nets' wires destroyed, an incremental global
#     route and a detailed route: 15,465 violations;
#   - an incremental global route that changed nothing, then a detailed
#     route: 91 violations after 4 passes, then 252 to 263;
#   - the place-and-route tool's own repair of routed timing: 263
#     violations after 12 minutes, and it was stopped;
#   - the tool's own mending of leftover markers: 6 left.
# So the timing repair that changes wires runs on the global routes, before
# detailed routing (regroute stage), and what the route leaves is listed
# here. On the extracted wires, the last setup misses are repaired by
# swapping cells to a faster threshold flavor of the same drawing, which
# needs no new wire (vt_swap.tcl).

source flow/settings.tcl
set input_database $results_dir/6_route.odb
set clock_tree_built 1
source flow/setup.tcl
source flow/report.tcl
source flow/vt_swap.tcl

# -----------------------------------------------------------------------------
# Routing violations
# -----------------------------------------------------------------------------

# Violations of a DRC report, as type, layer, box and nets
proc read_violations {report_file} {
  set violations {}
  set type ""
  set nets {}
  set report [open $report_file]
  while {[gets $report line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set nets {}
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
      set nets [regexp -all -inline {\S+} $sources]
    } elseif {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} \
                 $line -> x1 y1 x2 y2 layer]} {
      lappend violations [list $type $layer [list $x1 $y1 $x2 $y2] $nets]
    } elseif {[string trim $line] ne ""} {
      error "eco: line not understood in $report_file: $line"
    }
  }
  close $report
  return $violations
}

set violations [read_violations $reports_dir/route_drc.rpt]
set summary [open $reports_dir/eco_violations.rpt w]
puts $summary "violations [llength $violations]"
set shorts 0
foreach violation $violations {
  puts $summary [join $violation " | "]
  if {[lindex $violation 0] eq "Short"} {
    incr shorts
  }
}
close $summary
puts "ECO: [llength $violations] routing violations left by the detailed route, $shorts shorts"

# Extraction refuses a layout with shorts
if {$shorts > 0} {
  error "eco: $shorts shorts in the routed layout, so it is not extracted"
}

# -----------------------------------------------------------------------------
# Slew
# -----------------------------------------------------------------------------

# Cells that drive a pin over its slew limit, from the slew section of
# report_check_types
proc slew_drivers {} {
  with_output_to_variable text {report_check_types -max_slew -violators}
  set names {}
  set cells {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    if {[get_property $pin direction] ne "output"} {
      set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    foreach driver $pin {
      set cell [get_cells -of_objects $driver]
      set name [get_full_name $cell]
      if {$name ni $names} {
        lappend names $name
        lappend cells $cell
      }
    }
  }
  return $cells
}

# Each driver of a pin over its slew limit goes to its faster twin, as far
# as the fastest flavor, while hold through it stays at the hold margin (or
# where it was, if lower already). The round is undone whole if it leaves
# more slew violations, a worse setup slack under the setup margin, or a
# worse shift hold under the hold margin.
proc slew_swaps {setup_margin hold_floor_margin report_file} {
  set block [ord::get_db_block]
  set before [cell_snapshot $block]
  set count_was [sta::max_slew_violation_count]
  set setup_was [expr {[sta::worst_slack_cmd max] * 1e12}]
  set shift_was [worst_shift_hold]
  set swapped {}
  foreach cell [slew_drivers] {
    set outputs [output_pins $cell]
    set hold_was [worst_of_pins $outputs slack_min]
    set hold_floor $hold_floor_margin
    if {$hold_was ne "" && $hold_was < $hold_floor} {
      set hold_floor $hold_was
    }
    while {[set twin [faster_twin [set master [get_property $cell ref_name]]]] ne ""} {
      replace_cell $cell $twin
      set hold_now [worst_of_pins $outputs slack_min]
      if {$hold_now ne "" && $hold_now < $hold_floor} {
        replace_cell $cell $master
        break
      }
      lappend swapped [list $cell $master]
    }
  }
  set count_now [sta::max_slew_violation_count]
  set setup_now [expr {[sta::worst_slack_cmd max] * 1e12}]
  set shift_now [worst_shift_hold]
  set setup_floor [expr {min($setup_margin, $setup_was)}]
  set shift_floor $hold_floor_margin
  if {$shift_was ne "" && $shift_was < $shift_floor} {
    set shift_floor $shift_was
  }
  if {$count_now > $count_was || ($setup_now < $setup_was && $setup_now < $setup_floor) ||
      ($shift_now ne "" && $shift_now < $shift_floor)} {
    foreach item [lreverse $swapped] {
      replace_cell {*}$item
    }
    puts [format "ECO: slew round undone: %d slew violations (%d before), setup %.1f ps, shift hold %.1f ps" \
      $count_now $count_was $setup_now $shift_now]
    set swapped {}
  }
  set changes [check_threshold_swaps $before [cell_snapshot $block]]
  set report [open $report_file w]
  puts $report "slew violations $count_was before, [sta::max_slew_violation_count] after"
  foreach item $changes {
    puts $report [join $item " "]
  }
  close $report
  puts [format "ECO: slew round: %d slew violations before, %d after, %d threshold swaps, worst setup %.1f ps" \
    $count_was [sta::max_slew_violation_count] [llength $changes] [expr {[sta::worst_slack_cmd max] * 1e12}]]
}

# -----------------------------------------------------------------------------
# Timing on the extracted wires
# -----------------------------------------------------------------------------

# The SDC is read again after the parasitics, since its port budgets
# follow the mean clock arrival on these wires
extract_corners $results_dir/7_eco
read_sdc $sdc_file
threshold_swaps $vt_swap_setup_margin $vt_swap_rounds $vt_swap_ends $hold_margin \
  $reports_dir/vt_swap.rpt
slew_swaps $vt_swap_setup_margin $hold_margin $reports_dir/slew_swap.rpt
stage_report 7_eco
shift_hold_report 7_eco

write_db      $results_dir/7_eco.odb
write_def     $results_dir/7_eco.def
write_verilog $results_dir/7_eco.v
