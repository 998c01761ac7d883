# -----------------------------------------------------------------------------
# regroute.tcl
# Global route after the clock tree, with antenna repair
# -----------------------------------------------------------------------------

source flow/settings.tcl
set input_database $results_dir/4_clock.odb
set clock_tree_built 1
source flow/setup.tcl
source flow/report.tcl
source flow/repair.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# -----------------------------------------------------------------------------
# Overflow from the router's report
# -----------------------------------------------------------------------------

# The report lists each gcell edge over its capacity with its excess. It
# holds at most 10,000 edges in each direction, so the sum is a lower bound
# whenever a direction reaches that count.
proc overflow_summary {report_file summary_file} {
  set edges  [dict create Horizontal 0 Vertical 0]
  set tracks [dict create Horizontal 0 Vertical 0]
  set source [open $report_file]
  set direction ""
  while {[gets $source line] >= 0} {
    if {[regexp {violation type: (\w+) congestion} $line -> direction]} {
      dict incr edges $direction
    } elseif {[regexp {congestion:(\d+)} $line -> excess]} {
      dict incr tracks $direction $excess
    }
  }
  close $source
  set summary [open $summary_file w]
  foreach direction {Horizontal Vertical} {
    puts $summary [format "%-10s %6d edges %7d tracks" $direction \
      [dict get $edges $direction] [dict get $tracks $direction]]
  }
  set total [expr {[dict get $edges Horizontal] + [dict get $edges Vertical]}]
  puts $summary "overflow_edges $total"
  close $summary
  return $total
}

# -----------------------------------------------------------------------------
# Global route and antennas
# -----------------------------------------------------------------------------

global_route -congestion_report_file $reports_dir/regroute_congestion.rpt -allow_congestion -verbose
set overflow [overflow_summary $reports_dir/regroute_congestion.rpt $reports_dir/regroute_overflow.rpt]
puts "Regroute: $overflow gcell edges over capacity"

# The kit's LEF has no antenna rules and no diode cell, so both commands
# find nothing today. They stay for a kit that has them.
repair_antennas -ratio_margin $antenna_margin
check_antennas

# -----------------------------------------------------------------------------
# Timing on the global routes
# -----------------------------------------------------------------------------

estimate_parasitics -global_routing
read_sdc $sdc_file
stage_report 5_regroute_routed -global_routing

# Timing is repaired here, on the global routes, wherever detailed routing
# will start from them. The routed database does not take a new global
# route well (see the ECO stage), so the last repair comes before detailed
# routing. On the clock stage of the delay-cell trial this took setup from
# -24.0 to 0.0 ps and hold at FF from -17.9 to +0.8 ps on the global routes.
# The scan_en tree is repaired here too, with scan_en free, before the last
# hold repair: hold cells and long wires on it had broken the slew limit at
# 273 scan enable pins (766.6 ps at SS in the whole sign-off of
# flow-fb5a01b), which the stage reports did not show while scan_en was
# held at 0.
if {$overflow <= $route_overflow_limit} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  repair_design_scan_free -global_routing
  repair_hold
  buffer_bare_ports
  detailed_placement
  global_connect
  global_route -end_incremental -congestion_report_file $reports_dir/regroute_congestion.rpt
  set overflow [overflow_summary $reports_dir/regroute_congestion.rpt $reports_dir/regroute_overflow.rpt]
  puts "Regroute: $overflow gcell edges over capacity after repair"
  estimate_parasitics -global_routing
  stage_report 5_regroute -global_routing
}

write_guides $results_dir/5_regroute.guide
write_db     $results_dir/5_regroute.odb
write_def    $results_dir/5_regroute.def
