# -----------------------------------------------------------------------------
# floorplan_pin_moved.tcl
# Placed layout with one core pin in the wrong column group and one macro
# a little way off the core's edge
# -----------------------------------------------------------------------------

# Port 1 belongs to column group 1 on the north edge. Its first data pin is
# moved to column group 5, so the floorplan check must report pin_side.
# The lower read buffer by the east edge moves 1 um west, a gap that holds
# cells but is no channel, so the check must report macro_channels too.

source flow/settings.tcl
set input_db  [env_or CASE_DB $results_dir/2_place.odb]
set output_def [env_or CASE_DEF $results_dir/check_test/pin_moved.def]
file mkdir [file dirname $output_def]

read_db $input_db

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set core  [$block getCoreArea]
set slice [expr {([$core xMax] - [$core xMin]) / $dbu / $column_slices}]
set x     [expr {[$core xMin] / $dbu + 5.5 * $slice}]
set x     [expr {0.012 + 0.096 * round(($x - 0.012) / 0.096)}]
set y     [expr {[[$block getDieArea] yMax] / $dbu}]

place_pin -pin_name "core_in_data\[64\]" -layer M5 -location [list $x $y] \
  -pin_size [list 0.024 $pin_depth] -force_to_die_boundary -placed_status
set macro [$block findInst {u_stream_unit.u_buffer.g_macro[3].u_read_buffer.u_macro}]
if {$macro eq "NULL"} {
  error "floorplan_pin_moved: no read buffer macro 3"
}
lassign [$macro getLocation] macro_x macro_y
$macro setPlacementStatus PLACED
$macro setLocation [expr {$macro_x - round($dbu)}] $macro_y
$macro setPlacementStatus FIRM

write_def $output_def
