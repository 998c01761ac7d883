# -----------------------------------------------------------------------------
# clock_tree_weak_buffer.tcl
# Routed layout with one leaf clock buffer made weak
# -----------------------------------------------------------------------------

# The tree buffer that drives the first register's clock pin becomes a
# BUFx2 of RVT. Its cell changes and its nets and wires stay, so the
# layout's extraction still fits, and the clock check must report slew.

source flow/settings.tcl
source scripts/views.tcl
set input_def  [env_or CASE_INPUT_DEF $results_dir/final.def]
set output_def [env_or CASE_DEF $results_dir/check_test/weak_buffer.def]
file mkdir [file dirname $output_def]

read_physical_views
read_def $input_def

set block [ord::get_db_block]
set weak  [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    break
  }
}
set old_master [[$buffer getMaster] getName]
set loads [expr {[llength [[[$buffer findITerm Y] getNet] getITerms]] - 1}]
if {![$buffer swapMaster $weak]} {
  error "weak buffer: [$buffer getName] did not take BUFx2_ASAP7_75t_R"
}
puts "Weak buffer: [$buffer getName], $old_master to BUFx2_ASAP7_75t_R, $loads loads"
write_def $output_def
