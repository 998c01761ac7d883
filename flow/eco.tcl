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
# Timing on the extracted wires
# -----------------------------------------------------------------------------

# The SDC is read again after the parasitics, since its port budgets
# follow the mean clock arrival on these wires
extract_corners $results_dir/7_eco
read_sdc $sdc_file
threshold_swaps $vt_swap_setup_margin $vt_swap_rounds $vt_swap_ends $hold_margin \
  $reports_dir/vt_swap.rpt
stage_report 7_eco
shift_hold_report 7_eco

write_db      $results_dir/7_eco.odb
write_def     $results_dir/7_eco.def
write_verilog $results_dir/7_eco.v
