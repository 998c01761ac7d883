# -----------------------------------------------------------------------------
# check_slvt_share.tcl
# Share of SLVT among the standard cells
# -----------------------------------------------------------------------------

source flow/settings.tcl
source scripts/views.tcl
source scripts/limits.tcl
set def_file [env_or CHECK_DEF $results_dir/4_clock.def]

read_physical_views
read_def $def_file

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# Cells are counted by their flavor's name suffix. Taps, fill and decaps
# have no logic and are left out.
set suffixes [dict create RVT _ASAP7_75t_R LVT _ASAP7_75t_L SLVT _ASAP7_75t_SL]
set count [dict create RVT 0 LVT 0 SLVT 0]
set area  [dict create RVT 0.0 LVT 0.0 SLVT 0.0]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock] || $name eq $tap_master ||
      [string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  set flavor ""
  dict for {key suffix} $suffixes {
    if {[string match *$suffix $name]} {
      set flavor $key
    }
  }
  if {$flavor eq ""} {
    lappend unknown $name
    continue
  }
  dict incr count $flavor
  dict set area $flavor [expr {[dict get $area $flavor] + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}

set cells [tcl::mathop::+ {*}[dict values $count]]
set total [tcl::mathop::+ {*}[dict values $area]]
if {$cells == 0} {
  puts "MISS cells: no standard cell in $def_file"
  exit 1
}

puts ""
puts "Threshold flavors of the standard cells, [file tail $def_file]"
puts ""
puts [format "%-8s %9s %8s %11s %8s" Flavor Cells Share "Area um2" Share]
puts [format "%-8s %9s %8s %11s %8s" -------- --------- -------- ----------- --------]
foreach flavor {RVT LVT SLVT} {
  puts [format "%-8s %9d %7.1f%% %11.1f %7.1f%%" $flavor [dict get $count $flavor] \
    [expr {100.0 * [dict get $count $flavor] / $cells}] [dict get $area $flavor] \
    [expr {100.0 * [dict get $area $flavor] / $total}]]
}
puts [format "%-8s %9d %8s %11.1f" All $cells "" $total]
puts ""

set share [expr {double([dict get $count SLVT]) / $cells}]
set misses 0
if {[llength $unknown]} {
  puts "MISS flavor: [llength $unknown] cells of no known flavor, such as [lindex $unknown 0]"
  incr misses
}
if {$share > $slvt_share_limit} {
  puts [format "MISS slvt_share: %.1f%% of the cells, over the limit of %.0f%%" \
    [expr {100.0 * $share}] [expr {100.0 * $slvt_share_limit}]]
  incr misses
} else {
  puts [format "PASS slvt_share: %.1f%% of the cells, limit %.0f%%" \
    [expr {100.0 * $share}] [expr {100.0 * $slvt_share_limit}]]
}
if {$misses} {
  exit 1
}
