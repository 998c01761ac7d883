# -----------------------------------------------------------------------------
# eco.tcl
# Last setup and hold repair on the routed database
# -----------------------------------------------------------------------------

source flow/settings.tcl
set input_database $results_dir/6_route.odb
set clock_tree_built 1
source flow/setup.tcl
source flow/report.tcl

set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# -----------------------------------------------------------------------------
# Routing violations
# -----------------------------------------------------------------------------

# Extraction refuses a layout with shorts, so while the detailed route has
# left violations the router is called once more on the whole layout.
# Destroying the wires of the violating nets and routing them incrementally
# left those nets open (13 opens in run flow-028b411).
proc violation_count {report_file} {
  set count 0
  set report [open $report_file]
  while {[gets $report line] >= 0} {
    if {[string match {violation type:*} $line]} {
      incr count
    }
  }
  close $report
  return $count
}

set violations [violation_count $reports_dir/route_drc.rpt]
puts "ECO: $violations routing violations left by the detailed route"
if {$violations > 0} {
  detailed_route -output_drc $reports_dir/eco_violations_drc.rpt \
    -bottom_routing_layer $route_bottom_layer -top_routing_layer $top_signal_layer -verbose 1
  set violations [violation_count $reports_dir/eco_violations_drc.rpt]
  puts "ECO: $violations routing violations after a further route"
}
if {$violations > 0} {
  error "eco: $violations routing violations remain, so the layout is not extracted"
}

extract_corners $results_dir/7_eco_before
read_sdc $sdc_file
stage_report 7_eco_before

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Cells as they stand before the repair, and their nets
proc routed_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

set before  [dict create]
set nets_of [dict create]
foreach inst [$block getInsts] {
  dict set before  [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  dict set nets_of [$inst getName] [routed_nets $inst]
}

global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
if {$hold_repair_frees_scan_enable} {
  unset_case_analysis [get_ports scan_en]
}
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]

# Only new and resized cells move in legalization. The others are locked
# around it and placed again afterwards.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# Nets of every new, resized, moved or removed cell lose their wires and
# are routed again from the incremental global route
set touched [dict create]
set changed 0
set after   [dict create]
foreach inst [$block getInsts] {
  set name  [$inst getName]
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  dict set after $name 1
  if {[dict exists $before $name] && [dict get $before $name] eq $state} {
    continue
  }
  incr changed
  foreach net [routed_nets $inst] {
    dict set touched $net 1
  }
}
dict for {name nets} $nets_of {
  if {![dict exists $after $name]} {
    incr changed
    foreach net $nets {
      dict set touched $net 1
    }
  }
}

foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports_dir/eco_congestion.rpt
puts "ECO: $changed cells new, resized or moved, [dict size $touched] nets to route again"

# -----------------------------------------------------------------------------
# Route and reports
# -----------------------------------------------------------------------------

# A route of the whole block costs about as much as the first one, so it
# runs only where the repair changed something
if {$changed > 0} {
  detailed_route -output_drc $reports_dir/eco_drc.rpt \
    -bottom_routing_layer $route_bottom_layer -top_routing_layer $top_signal_layer -verbose 1
  check_antennas
}

extract_corners $results_dir/7_eco
stage_report 7_eco

write_db  $results_dir/7_eco.odb
write_def $results_dir/7_eco.def
