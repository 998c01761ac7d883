# -----------------------------------------------------------------------------
# floorplan.tcl
# Die, rows, tracks, macros, pins, scan flops and grid
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Core size from the synthesized area
# -----------------------------------------------------------------------------

# Flops count at the area of their scan twins, which they get below
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_width  $core_width_fixed
set full_height $full_height_fixed
puts [format "Floorplan: the netlist fills %.1f%% of the fixed core, for %.0f%% planned" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $full_height)}] [expr {100.0 * $utilization}]]
set height_cut  [expr {round($short_height_cut * $full_height / $height_grid) * $height_grid}]

# Revision short gives up the south of the die and keeps the cluster frame,
# so its die starts at y = height_cut and every north pin keeps its place.
if {$revision eq "short"} {
  set die_bottom $height_cut
} else {
  set die_bottom 0.0
}
set core_height [expr {$full_height - $die_bottom}]
set die_box  [list 0 $die_bottom \
  [expr {$core_width + 2 * $core_margin}] [expr {$full_height + 2 * $core_margin}]]
set core_box [list $core_margin [expr {$die_bottom + $core_margin}] \
  [expr {$core_margin + $core_width}] [expr {$full_height + $core_margin}]]

puts [format "Floorplan %s: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um (full height %.3f, cut %.3f)" \
  $revision $cell_area $macro_area $core_width $core_height $full_height $height_cut]

initialize_floorplan -die_area $die_box -core_area $core_box -site $site_name

# -----------------------------------------------------------------------------
# Tracks in the cluster frame
# -----------------------------------------------------------------------------

proc frame_offset {offset pitch origin} {
  set local [expr {fmod($offset - $origin, $pitch)}]
  if {$local < 0} {
    set local [expr {$local + $pitch}]
  }
  return [format %.3f $local]
}

foreach offset $m2_track_offsets {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 \
    -y_offset [frame_offset $offset 0.270 $die_bottom] -y_pitch 0.270
}
foreach {layer grid} $track_grid {
  lassign $grid x_offset x_pitch y_offset y_pitch
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch \
    -y_offset [frame_offset $y_offset $y_pitch $die_bottom] -y_pitch $y_pitch
}

# -----------------------------------------------------------------------------
# Macros, pins, scan flops, taps and grid
# -----------------------------------------------------------------------------

source flow/macros.tcl
source flow/pins.tcl

source flow/scan.tcl
swap_scan_flops

source flow/pdn.tcl

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

report_design_area
write_db      $results_dir/1_floorplan.odb
write_def     $results_dir/1_floorplan.def
write_verilog $results_dir/1_floorplan.v
