# -----------------------------------------------------------------------------
# slvt_swapped.tcl
# Layout with every RVT cell swapped to its SLVT twin
# -----------------------------------------------------------------------------

# RVT cells are most of the design, so the swap takes the SLVT share far
# over its limit, and the SLVT check must report it.

source flow/settings.tcl
source scripts/views.tcl
set input_def  [env_or CASE_INPUT_DEF $results_dir/4_clock.def]
set output_def [env_or CASE_DEF $results_dir/check_test/slvt_swapped.def]
file mkdir [file dirname $output_def]

read_physical_views
read_def $input_def

set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_R $name] || $name eq $tap_master} {
    continue
  }
  set twin [[ord::get_db] findMaster [string range $name 0 end-1]SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "SLVT swap: $swapped cells"
write_def $output_def
