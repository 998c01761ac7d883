# ----------------------------------------------------------------------------
# synth.tcl
# Synthesis of the cluster hub with gatesyn
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Words from make
# ----------------------------------------------------------------------------

# Words of the form name=value are settings, the others RTL files

set settings [dict create top cluster_hub lanes 2 threads 8 \
                          sdc constraints/cluster_hub_func.sdc out build/synth]
set sources  {}
set includes {}
foreach word $argv {
  if {[regexp {^include=(.*)$} $word -> folder]} {
    lappend includes $folder
  } elseif {[regexp {^(\w+)=(.*)$} $word -> name value]} {
    dict set settings $name $value
  } else {
    lappend sources $word
  }
}
if {![llength $sources]} {
  error "synth.tcl: no RTL files given"
}

set top     [dict get $settings top]
set out_dir [dict get $settings out]
file mkdir $out_dir

set_thread_count [dict get $settings threads]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Slow corner, LVT first as the main flavor. The first library sets the
# units (ps, fF); the macros' views are in ns and pF, so they come last.
set lib_dir   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach flavor {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    lappend libraries [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib*]] 0]
  }
}
foreach macro {fakeregfile_32x46 fakeregfile_128x64 fakeram7_256x34} {
  lappend libraries $lib_dir/$macro.lib
}

foreach library $libraries {
  read_liberty $library
}

# The equivalence check reads the same libraries
set list [open $out_dir/libraries.txt w]
puts $list [join $libraries \n]
close $list

# Cells the platform bars, the flop without a scan twin, the full adder,
# whose sum output takes about 100 ps a stage at SS, and AOI221x1, whose
# pins the router could not reach cleanly (M1 corner spacing at 4 of its
# 34 cells)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* FAx1_ASAP7* AOI221x1_ASAP7*}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set read_options [list -top $top -parameter LANES=[dict get $settings lanes]]
foreach folder $includes {
  lappend read_options -include $folder
}
read_rtl {*}$read_options {*}$sources

# Every module keeps its border for the names of its cells, which the
# layout's placement regions find by query. Logic is still optimised across
# the borders before the cells are grouped, so the netlist is the flat one.
set_keep_hierarchy -all -across

# Registers keep their names and polarity, so that the RTL check and the
# equivalence check pair them one to one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Enabled register groups get the kit's clock gate in place of their feedback
# multiplexers. Synthesis ties the gate's test enable low; the scan step of
# the layout joins it to scan_en with those of the RTL's own gates.
unset_dont_use ICGx1_ASAP7_75t_R
set_clock_gating -cells ICGx1_ASAP7_75t_R

read_sdc -read_dir /opt/signoff [dict get $settings sdc]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

file delete -force $out_dir/stages $out_dir/hints
synthesize -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_netlist -flat -paths $out_dir/$top.v

# Stages and hints on gated registers for the equivalence check
write_hints $out_dir/hints

report_results                   > $out_dir/results.rpt
report_cell_usage -flat          > $out_dir/cells.rpt
report_checks -path_count 20     > $out_dir/worst_paths.rpt
report_checks -path_count 5000 -format end > $out_dir/worst_endpoints.rpt
report_estimate -path_count 4    > $out_dir/estimate.rpt

# Counts by kind of cell
set total       0
set registers   0
set macros      0
set gates       0
set cell_area   0.0
set macro_area  0.0
set flavors     [dict create L 0 R 0 SL 0]
foreach cell [all_registers -cells] {
  if {![string match fake* [get_property $cell ref_name]]} {
    incr registers
  }
}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[string match fake* $master]} {
    incr macros
    set macro_area [expr {$macro_area + [get_property $cell area]}]
    continue
  }
  incr total
  if {[string match ICG* $master]} {
    incr gates
  }
  set cell_area [expr {$cell_area + [get_property $cell area]}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavor]} {
    dict incr flavors $flavor
  }
}

set summary [open $out_dir/summary.txt w]
puts $summary [format "%-22s %s" top $top]
puts $summary [format "%-22s %s" lanes [dict get $settings lanes]]
puts $summary [format "%-22s %d" cells $total]
puts $summary [format "%-22s %d" registers $registers]
puts $summary [format "%-22s %d" clock_gates $gates]
puts $summary [format "%-22s %d" macros $macros]
puts $summary [format "%-22s %d" cells_lvt [dict get $flavors L]]
puts $summary [format "%-22s %d" cells_rvt [dict get $flavors R]]
puts $summary [format "%-22s %d" cells_slvt [dict get $flavors SL]]
puts $summary [format "%-22s %.1f" cell_area_um2 $cell_area]
puts $summary [format "%-22s %.1f" macro_area_um2 $macro_area]
puts $summary [format "%-22s %.1f" worst_slack_ps [worst_slack -max]]
puts $summary [format "%-22s %.1f" total_negative_ps [total_negative_slack -max]]
close $summary
