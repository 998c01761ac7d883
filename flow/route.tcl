# -----------------------------------------------------------------------------
# route.tcl
# Detailed routing of the signals on M2 to M7, to the cells' pins on M1
# -----------------------------------------------------------------------------

source flow/settings.tcl

# Detailed routing starts only from a global route whose overflow it has
# been seen to clear. Revision short routed clean from 5,072 gcell edges over
# capacity, so the stage accepts up to route_overflow_limit edges and
# refuses more.
set summary [open $reports_dir/regroute_overflow.rpt]
set overflow ""
while {[gets $summary line] >= 0} {
  regexp {^overflow_edges (\d+)} $line -> overflow
}
close $summary
if {$overflow eq ""} {
  error "route: no overflow count in $reports_dir/regroute_overflow.rpt"
}
if {$overflow > $route_overflow_limit} {
  error "route: the global route has $overflow gcell edges over capacity, more than $route_overflow_limit, so detailed routing is not started"
}

set input_database $results_dir/5_regroute.odb
set clock_tree_built 1
source flow/setup.tcl
source flow/report.tcl

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $reports_dir/route_drc.rpt \
  -bottom_routing_layer $route_bottom_layer -top_routing_layer $top_signal_layer -verbose 1

check_antennas

write_db  $results_dir/6_route.odb
write_def $results_dir/6_route.def

# -----------------------------------------------------------------------------
# Timing on the extracted wires
# -----------------------------------------------------------------------------

# Extraction refuses a layout with shorts, so a route that left violations
# is timed after the ECO stage has routed their nets again
set violations 0
set drc_report [open $reports_dir/route_drc.rpt]
while {[gets $drc_report line] >= 0} {
  if {[string match {violation type:*} $line]} {
    incr violations
  }
}
close $drc_report
puts "Route: $violations violations left"

if {$violations == 0} {
  extract_corners $results_dir/6_route
  read_sdc $sdc_file
  stage_report 6_route
}
