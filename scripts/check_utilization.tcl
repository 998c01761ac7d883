# -----------------------------------------------------------------------------
# check_utilization.tcl
# Core utilization of a layout by cell class
# -----------------------------------------------------------------------------

source flow/settings.tcl
source scripts/views.tcl
source scripts/limits.tcl
set def_file [env_or CHECK_DEF $results_dir/2_place.def]
set limit    [env_or CHECK_LIMIT $utilization_limit]

read_physical_views
read_def $def_file

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set core  [$block getCoreArea]
set core_width  [expr {([$core xMax] - [$core xMin]) / $dbu}]
set core_height [expr {([$core yMax] - [$core yMin]) / $dbu}]
set core_area   [expr {$core_width * $core_height}]

# The same cells fill revision short's lower core more, so its limit keeps
# the window above its own starting utilization, as the floorplan check does
if {![info exists ::env(CHECK_LIMIT)] || $::env(CHECK_LIMIT) eq ""} {
  set start_utilization [expr {$utilization * $full_height_fixed / $core_height}]
  set limit [expr {$utilization_limit - $utilization + $start_utilization}]
}

# -----------------------------------------------------------------------------
# Cells by class
# -----------------------------------------------------------------------------

# Tree and hold buffers are known by the names that the tree builder and
# the repair give them
proc cell_class {inst} {
  global tap_master clock_gate_cells
  set master [$inst getMaster]
  set name   [$master getName]
  set inst_name [$inst getName]
  if {[$master isBlock]} {
    return Macros
  } elseif {[string match FILLER* $name] || [string match DECAP* $name]} {
    return Fill
  } elseif {$name eq $tap_master} {
    return Taps
  } elseif {[string match clkbuf_* $inst_name] || [string match macro_clock_buffer_* $inst_name]} {
    return "Clock tree buffers"
  } elseif {[string match hold* $inst_name]} {
    return "Hold buffers"
  } elseif {[string match $clock_gate_cells $name]} {
    return "Clock gates"
  } elseif {[string match SDF* $name] || [string match DFF* $name]} {
    return Flip-flops
  } elseif {[string match BUF* $name] || [string match INV* $name]} {
    return "Other buffers and inverters"
  }
  return "Other logic"
}

set classes {Macros Flip-flops "Clock gates" "Clock tree buffers" "Hold buffers"
             "Other buffers and inverters" "Other logic" Taps Fill}
set count [dict create]
set area  [dict create]
foreach class $classes {
  dict set count $class 0
  dict set area  $class 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set class  [cell_class $inst]
  dict incr count $class
  dict set area $class [expr {[dict get $area $class] + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

set used 0.0
foreach class $classes {
  if {$class ne "Fill"} {
    set used [expr {$used + [dict get $area $class]}]
  }
}
set utilization [expr {$used / $core_area}]

puts ""
puts [format "Utilization of the core, %s: %.3f x %.3f um, %.0f um2" \
  [file tail $def_file] $core_width $core_height $core_area]
puts ""
puts [format "%-30s %9s %11s %9s" Class Cells "Area um2" "Of core"]
puts [format "%-30s %9s %11s %9s" [string repeat - 30] [string repeat - 9] [string repeat - 11] [string repeat - 9]]
foreach class $classes {
  puts [format "%-30s %9d %11.1f %8.1f%%" $class [dict get $count $class] [dict get $area $class] \
    [expr {100.0 * [dict get $area $class] / $core_area}]]
}
puts [format "%-30s %9s %11.1f %8.1f%%" "All but fill" "" $used [expr {100.0 * $utilization}]]
puts ""

if {[llength [$block getInsts]] == 0} {
  puts "MISS cells: no instance in $def_file"
  exit 1
}
# Over the limit, the check holds the layout to a miss that the pending
# list gives with its figure
set listed [listed_utilization [env_or PENDING_KEY ""]]
if {$utilization > $limit && $listed ne "" && round(1000 * $utilization) <= round(1000 * $listed)} {
  puts [format "LISTED utilization: %.1f%% of the core, over the limit of %.1f%%, within the %.1f%% of the %s row of signoff/pending" \
    [expr {100.0 * $utilization}] [expr {100.0 * $limit}] [expr {100.0 * $listed}] $::env(PENDING_KEY)]
  exit 0
}
if {$utilization > $limit} {
  puts [format "MISS utilization: %.1f%% of the core, over the limit of %.1f%%" \
    [expr {100.0 * $utilization}] [expr {100.0 * $limit}]]
  exit 1
}
puts [format "PASS utilization: %.1f%% of the core, limit %.1f%%" [expr {100.0 * $utilization}] [expr {100.0 * $limit}]]
