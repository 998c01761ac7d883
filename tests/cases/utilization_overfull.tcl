# -----------------------------------------------------------------------------
# utilization_overfull.tcl
# Placed layout with buffers added past the utilization limit
# -----------------------------------------------------------------------------

# Buffers worth 10% of the core are stacked in a corner, which takes the
# placed design from 55.6% to about 66%, so the check must report the
# utilization. Decaps would not do, since the check counts them as fill.

source flow/settings.tcl
source scripts/views.tcl
set input_def  [env_or CASE_INPUT_DEF $results_dir/2_place.def]
set output_def [env_or CASE_DEF $results_dir/check_test/overfull.def]
file mkdir [file dirname $output_def]

read_physical_views
read_def $input_def

set block  [ord::get_db_block]
set dbu    [expr {double([$block getDbUnitsPerMicron])}]
set core   [$block getCoreArea]
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set cell_area  [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
set core_area  [expr {([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin]) / $dbu / $dbu}]
set extra      [expr {int(ceil(0.10 * $core_area / $cell_area))}]

for {set index 0} {$index < $extra} {incr index} {
  set cell [odb::dbInst_create $block $master overfull_$index]
  $cell setLocation [$core xMin] [$core yMin]
  $cell setPlacementStatus PLACED
}
puts "Overfull: $extra cells of [format %.3f $cell_area] um2 added"
write_def $output_def
