# -----------------------------------------------------------------------------
# groute.tcl
# First global route for congestion
# -----------------------------------------------------------------------------

source flow/settings.tcl
set input_database $results_dir/2_place.odb
source flow/setup.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

global_route -congestion_report_file $reports_dir/congestion.rpt -allow_congestion -verbose

# -----------------------------------------------------------------------------
# Wires across the middle cut
# -----------------------------------------------------------------------------

# Long horizontal wires run on M4 and M6. Count the routes that cross the
# vertical line at the middle of the core on each, against its tracks.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
set crossing [dict create M4 0 M6 0]
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    set box   [$guide getBox]
    if {[dict exists $crossing $layer] && [$box xMin] < $middle && [$box xMax] > $middle} {
      dict incr crossing $layer
    }
  }
}
set report [open $reports_dir/middle_cut.rpt w]
foreach {layer pitch} {M4 0.048 M6 0.064} {
  set tracks [expr {int($height / $pitch)}]
  set line [format "%s  %5d guides across the middle cut, %5d tracks, %.0f%%" \
    $layer [dict get $crossing $layer] $tracks [expr {100.0 * [dict get $crossing $layer] / $tracks}]]
  puts $line
  puts $report $line
}
close $report

write_guides  $results_dir/3_groute.guide
write_db      $results_dir/3_groute.odb
write_def     $results_dir/3_groute.def
