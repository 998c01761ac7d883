# -----------------------------------------------------------------------------
# clock.tcl
# Clock trees of core_clk and mem_clk, and timing repair
# -----------------------------------------------------------------------------

source flow/settings.tcl
set input_database $results_dir/3_groute.odb
source flow/setup.tcl
source flow/report.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal $signal_layers -clock $clock_layers

# -----------------------------------------------------------------------------
# Macro clock pins off the tree
# -----------------------------------------------------------------------------

# The tree builder would put the macros on a tree of their own, clocked well
# ahead of the registers. They come off now and hang on the register tree
# below.
set macro_sinks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name $macro_clock_pins {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend macro_sinks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $macro_sinks] macro clock pins taken off the tree"

# -----------------------------------------------------------------------------
# Trees
# -----------------------------------------------------------------------------

# Both clocks in one call. mem_clk's registers all sit at the east end, so
# its tree stays there. The tool's hook adds the options of its own.
set tree_options [list -root_buf $tree_root_buffer -buf_list $tree_buffers \
  -sink_clustering_size $tree_cluster_size -sink_clustering_max_diameter $tree_cluster_span \
  -distance_between_buffers $tree_buffer_span -apply_ndr $tree_ndr]
if {[env_or CLOCK_TREE_HOOK ""] ne ""} {
  source $::env(CLOCK_TREE_HOOK)
}
clock_tree_synthesis {*}$tree_options

# -----------------------------------------------------------------------------
# Macro clock pins on the register tree
# -----------------------------------------------------------------------------

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Nets below a root that feed leaf buffers of registers through buffers
# alone, so that clock gates and their branches are left out. Each comes
# with the place of a leaf buffer that it feeds.
proc leaf_feeds {root} {
  set feeds {}
  set queue [list $root]
  set seen  [dict create [$root getName] 1]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUFx* $master]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL" && ![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend queue $next
        }
      } elseif {[string match DFF* $master] || [string match SDF* $master]} {
        incr registers
      }
    }
    set leaf [driver_of $net]
    if {$registers && $leaf ne "" && [string match BUFx* [[$leaf getMaster] getName]]} {
      lappend feeds [list [[$leaf findITerm A] getNet] {*}[center [$leaf getBBox]]]
    }
  }
  return $feeds
}

set feeds_of  [dict create]
set fed       [dict create]
set farthest  0.0
set index     0
foreach sink $macro_sinks {
  lassign $sink iterm root
  set key [$root getName]
  if {![dict exists $feeds_of $key]} {
    dict set feeds_of $key [leaf_feeds $root]
  }
  lassign [center [$iterm getBBox]] x y
  set best ""
  foreach feed [dict get $feeds_of $key] {
    lassign $feed net leaf_x leaf_y
    if {[dict exists $fed [$net getName]] && [dict get $fed [$net getName]] >= $macro_buffers_per_net} {
      continue
    }
    set gap [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $gap < $distance} {
      set best     $net
      set distance $gap
      set place    [list $leaf_x $leaf_y]
    }
  }
  if {$best eq ""} {
    error "clock: no register leaf below [$root getName] for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }

  # The buffer stands beside the leaf buffer and is legalized with the
  # repair below
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] macro_clock_buffer_$index]
  set net    [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation {*}$place
  $buffer setPlacementStatus PLACED
  dict incr fed [$best getName]
  set farthest [expr {max($farthest, $distance / double($dbu))}]
  incr index
}
global_connect
puts [format "Clock tree: %d macro clock pins on buffers from %d nets, farthest %.1f um from its leaf" \
  [llength $macro_sinks] [dict size $fed] $farthest]

# -----------------------------------------------------------------------------
# Constraints with the tree
# -----------------------------------------------------------------------------

# The SDC gives port budgets against the mean arrival of the registers once
# the tree is marked as built, so it is read again.
estimate_parasitics -placement
set clock_tree_built 1
read_sdc $sdc_file

stage_report 4_clock_tree -placement

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

shift_hold_report 4_clock_tree

repair_timing -setup -setup_margin $setup_margin

# Hold repair may also use the delay cells, which the other stages bar with
# the small cells: one of them gives the delay of several buffers on fewer
# tracks. In a trial with HB1xp67 to HB4xp67 on the placement of run
# ci2-a8a7a3c they took the hold cells from 48,870 to 37,201. Hold cells
# that make room for themselves move other cells and cost setup slack (-65
# ps after hold repair in that run), so setup is repaired again, and a last
# hold pass pads what that repair shortened: setup went to +1.1 ps and hold
# stayed at +1.1 ps.
source flow/repair.tcl

repair_hold
repair_timing -setup -setup_margin $setup_margin
repair_hold
buffer_bare_ports

detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports and results
# -----------------------------------------------------------------------------

estimate_parasitics -placement
stage_report 4_clock -placement
shift_hold_report 4_clock
hold_buffer_report 4_clock

write_db      $results_dir/4_clock.odb
write_def     $results_dir/4_clock.def
write_verilog $results_dir/4_clock.v
