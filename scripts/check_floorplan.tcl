# -----------------------------------------------------------------------------
# check_floorplan.tcl
# Holds a placed layout to the floorplan and scan targets
# -----------------------------------------------------------------------------

source flow/settings.tcl
source scripts/views.tcl
source scripts/limits.tcl
set def_file [env_or CHECK_DEF $results_dir/2_place.def]

read_physical_views
read_def $def_file

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set misses 0

proc verdict {name ok detail} {
  global misses
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "MISS $name: $detail"
    incr misses
  }
}

proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# -----------------------------------------------------------------------------
# Outline and utilization
# -----------------------------------------------------------------------------

lassign [box_um [$block getCoreArea]] core_lx core_ly core_ux core_uy
lassign [box_um [$block getDieArea]] die_lx die_ly die_ux die_uy
set width  [expr {$core_ux - $core_lx}]
set height [expr {$core_uy - $core_ly}]
set slice  [expr {$width / $column_slices}]

if {$revision eq "short"} {
  set height_cut  $die_ly
  set full_height [expr {$height + $height_cut}]
  set target      [expr {$utilization * $full_height / $height}]
} else {
  set full_height $height
  set height_cut  [expr {round($short_height_cut * $full_height / $height_grid) * $height_grid}]
  set target      $utilization
}
set expected_cut [expr {round($short_height_cut * $full_height / $height_grid) * $height_grid}]
verdict outline [expr {abs($width / $full_height - $aspect_ratio) < 0.3 && abs($height_cut - $expected_cut) < 0.001}] \
  [format "core %.3f x %.3f um, full height %.3f, cut %.3f (expected %.3f)" $width $height $full_height $height_cut $expected_cut]

set cell_area  0.0
set macro_area 0.0
set unplaced   {}
set outside    {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match FILLER* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  } else {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {$x0 < $core_lx - 1e-3 || $y0 < $core_ly - 1e-3 || $x1 > $core_ux + 1e-3 || $y1 > $core_uy + 1e-3} {
      lappend outside [$inst getName]
    }
  }
}
set used [expr {($cell_area + $macro_area) / ($width * $height)}]
set used_detail [format "%.1f%% of the core (target %.1f%%, from -1 to +4 points)" [expr {100 * $used}] [expr {100 * $target}]]
set listed [listed_utilization [env_or PENDING_KEY ""]]
set listed_misses 0
if {$used > $target + 0.04 && $listed ne "" && round(1000 * $used) <= round(1000 * $listed)} {
  incr listed_misses
  puts [format "LISTED utilization: %s, within the %.1f%% of the %s row of signoff/pending" \
    $used_detail [expr {100 * $listed}] $::env(PENDING_KEY)]
} else {
  verdict utilization [expr {$used >= $target - 0.01 && $used <= $target + 0.04}] $used_detail
}
verdict placed [expr {[llength $unplaced] == 0 && [llength $outside] == 0}] \
  "[llength $unplaced] unplaced, [llength $outside] outside the core [lrange [concat $unplaced $outside] 0 4]"

# Every supply pin on a supply net of its kind
set unsupplied {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $kind)} {
      lappend unsupplied "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply_pins [expr {[llength $unsupplied] == 0}] "[llength $unsupplied] unconnected [lrange $unsupplied 0 2]"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [$inst getName] [[$inst getMaster] getName] [$inst getOrient] {*}[box_um [$inst getBBox]]]
  }
}
verdict macro_count [expr {[llength $macros] == 44}] "[llength $macros] macros"

# Pins stay on the west or east edge, where M4 reaches them
set bad_orient {}
foreach macro $macros {
  lassign $macro name master orient
  if {$orient ni {R0 MY MX R180}} {
    lappend bad_orient "$name $orient"
  }
}
verdict macro_orientation [expr {[llength $bad_orient] == 0}] "turned: [lrange $bad_orient 0 4]"

# Overlap and horizontal channels between macros side by side
set overlaps {}
set narrow   {}
set minimum_channel [expr {$channel_width - $site_width - 0.001}]
# A gap narrower than one site holds no cell and counts as closed: the read
# buffer stack by the east edge stands 36 nm inside it, so that its pins
# stand off the M5 tracks as the write buffers' pins do
set closed_gap [expr {$site_width - 0.001}]
foreach first $macros {
  lassign $first name_a - - ax0 ay0 ax1 ay1
  foreach second $macros {
    lassign $second name_b - - bx0 by0 bx1 by1
    if {$name_a eq $name_b || $ay1 <= $by0 || $by1 <= $ay0} {
      continue
    }
    if {$ax0 < $bx1 && $bx0 < $ax1} {
      lappend overlaps "$name_a $name_b"
    } elseif {$bx0 >= $ax1 && $bx0 - $ax1 > $closed_gap && $bx0 - $ax1 < $minimum_channel} {
      lappend narrow [format "%s %s %.3f" $name_a $name_b [expr {$bx0 - $ax1}]]
    }
  }
  foreach gap [list [expr {$ax0 - $core_lx}] [expr {$core_ux - $ax1}]] {
    if {$gap > $closed_gap && $gap < $minimum_channel} {
      lappend narrow [format "%s core edge %.3f" $name_a $gap]
    }
  }
}
verdict macro_overlap [expr {[llength $overlaps] == 0}] "overlapping: [lrange $overlaps 0 3]"
verdict macro_channels [expr {[llength $narrow] == 0}] \
  [format "channels are under one site or at least %.2f um; narrower: %s" $minimum_channel [lrange $narrow 0 3]]

# Pins face a channel, and row queues face the middle of the width
set middle [expr {($core_lx + $core_ux) / 2}]
set blind {}
foreach macro $macros {
  lassign $macro name master orient x0 y0 x1 y1
  if {$orient in {R0 MX}} {
    set face west
    set edge $x0
  } else {
    set face east
    set edge $x1
  }
  set room [expr {$face eq "west" ? $edge - $core_lx : $core_ux - $edge}]
  foreach other $macros {
    lassign $other other_name - - ox0 oy0 ox1 oy1
    if {$other_name eq $name || $oy1 <= $y0 || $y1 <= $oy0} {
      continue
    }
    if {$face eq "west" && $ox1 <= $edge + 0.001} {
      set room [expr {min($room, $edge - $ox1)}]
    } elseif {$face eq "east" && $ox0 >= $edge - 0.001} {
      set room [expr {min($room, $ox0 - $edge)}]
    }
  }
  if {$room < $minimum_channel} {
    lappend blind [format "%s faces %s with %.2f um" $name $face $room]
  }
  if {$master eq "fakeregfile_32x46" && [regexp {\[(\d+)\\?\]} $name -> bus] && $bus < 8} {
    if {($face eq "east") != ($edge < $middle)} {
      lappend blind "$name (row queue) faces $face, away from the middle"
    }
  }
}
verdict macro_pins_face_logic [expr {[llength $blind] == 0}] "blind: [lrange $blind 0 3]"

# Column queues in their slice, sync tables west, stream buffers east
set misplaced {}
foreach macro $macros {
  lassign $macro name master orient x0 y0 x1 y1
  if {$master eq "fakeregfile_32x46" && [regexp {\[(\d+)\\?\]} $name -> bus] && $bus >= 8} {
    set low [expr {$core_lx + ($bus - 8) * $slice}]
    if {$x0 < $low - 0.001 || $x1 > $low + $slice + 0.001} {
      lappend misplaced "$name outside slice [expr {$bus - 8}]"
    }
  } elseif {$master eq "fakeram7_256x34" && $x1 > $core_lx + $slice} {
    lappend misplaced "$name not at the west end"
  } elseif {$master eq "fakeregfile_128x64" && $x0 < $core_ux - 1.5 * $slice} {
    lappend misplaced "$name not at the east end"
  }
}
verdict macro_places [expr {[llength $misplaced] == 0}] "misplaced: [lrange $misplaced 0 3]"

# No vertical cut through the middle half of the width crosses over two
set cuts {}
foreach macro $macros {
  lassign $macro - - - x0 - x1
  lappend cuts [expr {$x0 + 0.01}] [expr {$x1 - 0.01}]
}
set worst 0
set worst_x 0
foreach x $cuts {
  if {$x < $core_lx + $width / 4 || $x > $core_lx + 3 * $width / 4} {
    continue
  }
  set crossed 0
  foreach macro $macros {
    lassign $macro - - - x0 - x1
    if {$x0 < $x && $x < $x1} {
      incr crossed
    }
  }
  if {$crossed > $worst} {
    set worst $crossed
    set worst_x $x
  }
}
verdict macro_middle_cut [expr {$worst <= 2}] [format "at most %d macros on a vertical cut (x = %.2f)" $worst $worst_x]

# Halo: no cell within it. Macros are binned by 10 um of x to keep this quick.
set bins [dict create]
foreach macro $macros {
  lassign $macro - - - x0 - x1
  for {set bin [expr {int(floor(($x0 - $macro_halo) / 10.0))}]} {$bin <= int(floor(($x1 + $macro_halo) / 10.0))} {incr bin} {
    dict lappend bins $bin $macro
  }
}
set inside_halo {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  lassign [box_um [$inst getBBox]] cx0 cy0 cx1 cy1
  set near {}
  foreach bin [lsort -unique [list [expr {int(floor($cx0 / 10.0))}] [expr {int(floor($cx1 / 10.0))}]]] {
    if {[dict exists $bins $bin]} {
      lappend near {*}[dict get $bins $bin]
    }
  }
  foreach macro $near {
    lassign $macro name - - x0 y0 x1 y1
    if {$cx1 > $x0 - $macro_halo + 0.001 && $cx0 < $x1 + $macro_halo - 0.001 &&
        $cy1 > $y0 - $macro_halo + 0.001 && $cy0 < $y1 + $macro_halo - 0.001} {
      lappend inside_halo "[$inst getName] near $name"
      break
    }
  }
}
verdict macro_halo [expr {[llength $inside_halo] == 0}] \
  "[llength $inside_halo] cells within $macro_halo um of a macro [lrange $inside_halo 0 2]"

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

set link_width {valid 1 data 64 type 4 dest 6 src 6 credit 2}
set side_low [expr {$core_uy - min((1.0 - $short_height_cut) * $full_height, $full_height - $height_cut)}]
set wrong_side {}
set wrong_layer {}
set rows_seen [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          lappend wrong_layer "$name on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    lappend wrong_side "$name has [llength $bpins] shapes"
    continue
  }
  set box   [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  lassign [box_um $box] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  if {$y1 >= $die_uy - 0.001} {
    set side north
  } elseif {$y0 <= $die_ly + 0.001} {
    set side south
  } elseif {$x1 >= $die_ux - 0.001} {
    set side east
  } elseif {$x0 <= $die_lx + 0.001} {
    set side west
  } else {
    set side inside
  }
  if {[regexp {^core_(in|out)_(valid|data|type|dest|src|credit)\[(\d+)\]$} $name -> - field bit]} {
    set port   [expr {$bit / [dict get $link_width $field]}]
    set row    [expr {$port / 8}]
    set column [expr {$port % 8}]
    set want   [expr {$row < 4 ? "north" : "south"}]
    set low    [expr {$core_lx + $column * $slice}]
    if {$side ne $want || $x < $low || $x > $low + $slice} {
      lappend wrong_side [format "%s at (%.2f %.2f) %s, wants %s column %d" $name $x $y $side $want $column]
    }
    if {$layer ni $north_south_layers} {
      lappend wrong_layer "$name on $layer"
    }
    dict lappend rows_seen "$side $column" [list $x $row]
    continue
  }
  if {$name eq "core_clk"} {
    set corner [expr {$x - $core_lx <= 5.0 && $core_uy - $y <= 5.0 && $y >= $side_low}]
    if {!$corner || $side ni {north west}} {
      lappend wrong_side [format "core_clk at (%.2f %.2f), not at the north-west corner" $x $y]
    }
    continue
  }
  if {[regexp {^(axi_|mem_clk|mem_rst_n)} $name]} {
    set want east
  } elseif {[regexp {^(mgmt_|core_rst_n|scan_)} $name]} {
    set want west
  } else {
    lappend wrong_side "$name has no side in the plan"
    continue
  }
  if {$side ne $want || $y < $side_low} {
    lappend wrong_side [format "%s at (%.2f %.2f) %s, wants %s above %.2f" $name $x $y $side $want $side_low]
  }
  if {$layer ni $east_west_layers} {
    lappend wrong_layer "$name on $layer"
  }
}
verdict pin_side [expr {[llength $wrong_side] == 0}] "[llength $wrong_side] misplaced [lrange $wrong_side 0 2]"
verdict pin_layer [expr {[llength $wrong_layer] == 0}] "[llength $wrong_layer] on other layers [lrange $wrong_layer 0 2]"

# Within a column group the ports keep row order
set disorder {}
dict for {group pins} $rows_seen {
  set last -1
  foreach pin [lsort -real -index 0 $pins] {
    set row [lindex $pin 1]
    if {$row < $last} {
      lappend disorder $group
      break
    }
    set last $row
  }
}
verdict pin_order [expr {[llength $disorder] == 0 && [dict size $rows_seen] == 16}] \
  "[dict size $rows_seen] column groups, out of row order: $disorder"

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

set signal_top [lindex [split $signal_layers -] end]
set special {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getSWires]] > 0} {
    lappend special [$net getName]
  }
}
set supply_layers {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        lappend supply_layers [[$shape getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
verdict routing_layers [expr {$signal_top eq $top_signal_layer && $top_signal_layer eq "M7" &&
  [llength $special] == 0 && "M8" in $supply_layers && "M9" in $supply_layers}] \
  "signals up to $signal_top, special wiring on signal nets: [llength $special], supply layers: $supply_layers"

# -----------------------------------------------------------------------------
# Port logic by its pins
# -----------------------------------------------------------------------------

# A figure, not a target: placement holds the ports in regions at their pins
# for its first pass only, so cells may drift out of their slice after it
set far_limit 50.0
set outside_slice 0
set far_cells     0
set other_half    0
set middle_y [expr {($core_ly + $core_uy) / 2}]
foreach inst [$block getInsts] {
  if {![regexp {^g_port\[(\d+)\]\.} [string map {\\ {}} [$inst getName]] -> port]} {
    continue
  }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set low  [expr {$core_lx + ($port % 8) * $slice}]
  set away [expr {max(0.0, $low - $x0, $x1 - $low - $slice)}]
  if {$away > 0.001} {
    incr outside_slice
  }
  if {$away > $far_limit} {
    incr far_cells
  }
  if {($port / 8 < 4) != ($y0 > $middle_y)} {
    incr other_half
  }
}
puts [format "NOTE port_spread: %d port cells outside their slice, %d of them over %.0f um, %d in the other half" \
  $outside_slice $far_cells $far_limit $other_half]

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

set through {BUF* INV* HB*}

set clock_roots [dict create]

proc clock_root {net} {
  global clock_roots
  set key [$net getName]
  if {![dict exists $clock_roots $key]} {
    dict set clock_roots $key [trace_clock $net]
  }
  return [dict get $clock_roots $key]
}

proc trace_clock {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return undriven
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return [$driver getName]
    }
  }
  return deep
}

# Next scan cell or scan_out port that a net reaches, through buffers and
# the repeaters of a long scan port net
proc scan_target {net depth} {
  global through
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      return [list cell $inst]
    }
    if {$pin eq "B2" && [string match *_scan_mux [$inst getName]]} {
      set flop [[ord::get_db_block] findInst [string range [$inst getName] 0 end-9]]
      return [list cell $flop]
    }
  }
  if {$depth < 32} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          set found [scan_target $output [expr {$depth + 1}]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}

set scan_cells [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] || ([string match DFFASRHQN* $master])} {
    dict set scan_cells [$inst getName] 0
  }
}

set chain_faults {}
set lengths {}
set chains 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  incr chains
  set target [scan_target [$bterm getNet] 0]
  set length 0
  set domains {}
  set previous ""
  while {[lindex $target 0] eq "cell"} {
    set inst [lindex $target 1]
    set name [$inst getName]
    if {![dict exists $scan_cells $name] || [dict get $scan_cells $name]} {
      lappend chain_faults "chain $index passes $name twice or a non-scan cell"
      break
    }
    dict set scan_cells $name 1
    if {[string first $synchronizer_first $previous] >= 0 &&
        $name ne [string map [list $synchronizer_first $synchronizer_second] $previous]} {
      lappend chain_faults "chain $index: $previous is not followed by its second stage"
    }
    lappend domains [clock_root [[$inst findITerm CLK] getNet]]
    incr length
    set previous $name
    set target [scan_target [[$inst findITerm QN] getNet] 0]
  }
  if {$target ne [list port "scan_out\[$index\]"]} {
    lappend chain_faults "chain $index ends at '$target' after $length cells"
  }
  if {[string first $synchronizer_first $previous] >= 0} {
    lappend chain_faults "chain $index ends on the first stage $previous"
  }
  if {[llength [lsort -unique $domains]] > 1} {
    lappend chain_faults "chain $index mixes [lsort -unique $domains]"
  }
  lappend lengths $length
}
set missing [llength [lmap {name seen} $scan_cells {if {$seen} continue; set name}]]
set longest [tcl::mathfunc::max 0 {*}$lengths]
set needed [expr {int(ceil(double([dict size $scan_cells]) / $scan_chain_limit))}]
verdict scan_chains [expr {$chains >= $needed && [llength $chain_faults] == 0}] \
  "$chains chains on the scan ports, $needed needed at $scan_chain_limit cells [lrange $chain_faults 0 2]"
verdict scan_length [expr {$longest <= $scan_chain_limit && $longest > 0}] "longest chain $longest cells (limit $scan_chain_limit)"
verdict scan_coverage [expr {$missing == 0}] "[dict size $scan_cells] scan cells, $missing on no chain"

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {$misses > 0} {
  puts "check_floorplan: $misses misses in $def_file"
  exit 1
}
if {$listed_misses > 0} {
  puts "check_floorplan: all targets met in $def_file but $listed_misses listed in signoff/pending"
} else {
  puts "check_floorplan: all targets met in $def_file"
}
exit 0
