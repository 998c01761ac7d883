# -----------------------------------------------------------------------------
# clock_tree_late_register.tcl
# Layout with one register clocked 8 buffers late
# -----------------------------------------------------------------------------

# The first register of the design gets a chain of eight buffers in front of
# its clock pin, about 100 ps at SS, so the clock check must report skew.

source flow/settings.tcl
source scripts/views.tcl
set input_def  [env_or CASE_INPUT_DEF $results_dir/final.def]
set output_def [env_or CASE_DEF $results_dir/check_test/late_register.def]
file mkdir [file dirname $output_def]

read_physical_views
read_def $input_def

set block  [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set register $inst
    break
  }
}
set clock_pin [$register findITerm CLK]
set net       [$clock_pin getNet]
$clock_pin disconnect
lassign [$register getLocation] x y
for {set index 0} {$index < 8} {incr index} {
  set cell [odb::dbInst_create $block $buffer late_clock_buffer_$index]
  set next [odb::dbNet_create $block late_clock_$index]
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $next
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set net $next
}
$clock_pin connect $net
puts "Late register: [$register getName]"
write_def $output_def
