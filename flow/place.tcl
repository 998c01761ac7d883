# -----------------------------------------------------------------------------
# place.tcl
# Global placement, scan stitching and detailed placement
# -----------------------------------------------------------------------------

source flow/settings.tcl
set input_database $results_dir/1_floorplan.odb
source flow/setup.tcl
source flow/scan.tcl
source flow/reset_tree.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# Core ports in regions at their pins
source flow/regions.tcl

# Global placement. Its own repair passes wait for the second pass, since
# their buffers would belong to no region.
global_placement -timing_driven -routability_driven -density $place_density \
  -keep_resize_below_overflow 0

# The regions are removed and placement goes on from there, so that the
# cells piled against a region's edge spread out. Hard edges leave a line
# of congestion along each port band.
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}
global_placement -incremental -timing_driven -routability_driven -density $place_density

# Scan chains by location
stitch_scan_chains $reports_dir/scan_chains.rpt
global_connect

# Electrical and setup repair, then legal placement. Every port that
# switches gets a buffer of its own, which later repairs mostly keep (the
# clock and regroute stages mend the rest): the whole sign-off of
# flow-841839a found 2,054 ports that met logic directly. scan_en is freed
# from its functional case analysis for buffering and electrical repair,
# since both leave a port under case analysis alone: in flow-841839a it
# reached 121 scan enable pins with 481 ps of slew at SS. The estimate here
# is made while scan_en is still held at 0, and it leaves out the wires of
# nets under a constant, so this repair sees scan_en's pins but not its
# wires. A trial that estimated again first (run scanfree-1) repaired the
# tree here but left the detailed route with 14 violations. The scan_en
# tree is repaired in full on the global routes, before the last hold
# repair (regroute.tcl).
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0
build_reset_tree
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# Reports
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 5 > $reports_dir/place_timing.rpt
report_tns
report_wns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/place_electrical.rpt

write_db      $results_dir/2_place.odb
write_def     $results_dir/2_place.def
write_verilog $results_dir/2_place.v
