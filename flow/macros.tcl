# -----------------------------------------------------------------------------
# macros.tcl
# Macro placement from the data flow
# -----------------------------------------------------------------------------

# Every macro has its pins on M4 along its west edge in R0 and faces east
# in MY. Stacks hold two macros. The upper one keeps its distance from the
# north edge and the lower one from the south edge, so revision full has the
# height cut between them. Revision short keeps two halos between them: where
# the two abutted, the router could not reach the pins at their seam.

set core     [$block getCoreArea]
set core_lx  [expr {[$core xMin] / double($dbu)}]
set core_ly  [expr {[$core yMin] / double($dbu)}]
set core_ux  [expr {[$core xMax] / double($dbu)}]
set core_uy  [expr {[$core yMax] / double($dbu)}]
set slice    [expr {($core_ux - $core_lx) / $column_slices}]

# Split line of every stack, on the macro grid in the cluster frame
set short_height [expr {$full_height - $height_cut}]
set stack_split  [expr {floor(($core_uy - $short_height / 2.0) / $macro_y_grid) * $macro_y_grid}]
if {$revision eq "short"} {
  set stack_gap [expr {2 * $macro_halo}]
} else {
  set stack_gap $height_cut
}

proc first_index {name} {
  regexp {\[(\d+)\\?\]} $name -> index
  return $index
}

proc last_index {name} {
  set index 0
  foreach {match number} [regexp -all -inline {\[(\d+)\\?\]} $name] {
    set index $number
  }
  return $index
}

proc macro_width {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[[[ord::get_db] findMaster $master] getWidth] / double($dbu)}]
}

# Snapped away from the macro last placed, so channels never narrow
proc site_snap {x {direction 0}} {
  global core_lx site_width
  set sites [expr {($x - $core_lx) / $site_width}]
  if {$direction > 0} {
    set sites [expr {ceil($sites - 1e-6)}]
  } elseif {$direction < 0} {
    set sites [expr {floor($sites + 1e-6)}]
  } else {
    set sites [expr {round($sites)}]
  }
  return [expr {$core_lx + $sites * $site_width}]
}

# Greatest x at or below the given one that puts the centres of an R0
# macro's west pins macro_pin_track_offset east of an M5 track
proc pins_off_m5_track {x} {
  global track_grid macro_pin_centre macro_pin_track_offset
  lassign [dict get $track_grid M5] offset pitch
  set shift [expr {$macro_pin_centre - $offset - $macro_pin_track_offset}]
  set tracks [expr {floor(($x + $shift) / $pitch + 1e-6)}]
  return [format %.3f [expr {$tracks * $pitch - $shift}]]
}

proc place_stack {upper lower x orientation} {
  global stack_split stack_gap dbu
  foreach inst [list $upper $lower] position {upper lower} {
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    if {$position eq "upper"} {
      set y $stack_split
    } else {
      set y [expr {$stack_split - $stack_gap - $height}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
  }
}

# -----------------------------------------------------------------------------
# Macros by query
# -----------------------------------------------------------------------------

set queue_pairs  [dict create]
set read_buffer  {}
set write_buffer {}
set sync_tables  {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeregfile_32x46 {
      dict lappend queue_pairs [first_index $name] [list $name $inst]
    }
    fakeregfile_128x64 {
      if {[regexp -nocase {write} $name]} {
        lappend write_buffer [list [last_index $name] $inst]
      } else {
        lappend read_buffer [list [last_index $name] $inst]
      }
    }
    fakeram7_256x34 {
      lappend sync_tables [list [last_index $name] $inst]
    }
  }
}

if {[dict size $queue_pairs] != 16 || [llength $read_buffer] != 4 ||
    [llength $write_buffer] != 4 || [llength $sync_tables] != 4} {
  error "macros: expected 16 queue pairs, 4 + 4 buffer and 4 table macros"
}
set read_buffer  [lmap item [lsort -integer -index 0 $read_buffer] {lindex $item 1}]
set write_buffer [lmap item [lsort -integer -index 0 $write_buffer] {lindex $item 1}]
set sync_tables  [lmap item [lsort -integer -index 0 $sync_tables] {lindex $item 1}]

set queue_width  [macro_width fakeregfile_32x46]
set buffer_width [macro_width fakeregfile_128x64]
set table_width  [macro_width fakeram7_256x34]

# -----------------------------------------------------------------------------
# West end: sync tables around the sync manager, column 0 queue
# -----------------------------------------------------------------------------

# Tables 0 and 1 sit flush with the core edge and face tables 2 and 3
# across a channel that holds the manager's table ports.
set x $core_lx
place_stack [lindex $sync_tables 0] [lindex $sync_tables 1] $x MY
set x [site_snap [expr {$x + $table_width + $channel_width}] 1]
place_stack [lindex $sync_tables 2] [lindex $sync_tables 3] $x R0
set column_x(0) [expr {$x + $table_width}]
set column_orient(0) MY
set west_end [expr {$column_x(0) + $queue_width}]

# -----------------------------------------------------------------------------
# East end: stream buffers around the AXI master, column 7 queue
# -----------------------------------------------------------------------------

# The read buffer faces the AXI side across its own channel, and the write
# buffer shares a channel with the column 7 queue.
# That stack is the only macro placed by the core's edge rather than on
# the site grid, and its west pins' centres came 16 nm east of an M5 track:
# every violation left by detailed routing in flow-841839a (1) and in the
# first run with port buffers (10 of 12) was a V4 cut at those pins. With
# the centres on a track, every pin of the column wanted that one track,
# and 635 violations were left. The write buffers, the same macro facing
# the same way, have their pins' centres 28 nm east of a track and leave
# none, so the read buffer stack moves west to stand as they do.
set x [pins_off_m5_track [expr {$core_ux - $buffer_width}]]
place_stack [lindex $read_buffer 2] [lindex $read_buffer 3] $x R0
set x [site_snap [expr {$x - $channel_width - $buffer_width}] -1]
place_stack [lindex $read_buffer 0] [lindex $read_buffer 1] $x MY
set column_x(7) [expr {$x - $queue_width}]
set column_orient(7) R0
set x [site_snap [expr {$column_x(7) - $channel_width - $buffer_width}] -1]
place_stack [lindex $write_buffer 2] [lindex $write_buffer 3] $x MY
set x [expr {$x - $buffer_width}]
place_stack [lindex $write_buffer 0] [lindex $write_buffer 1] $x R0
set east_end $x

# -----------------------------------------------------------------------------
# Middle band: column queues in their slices, row queues between them
# -----------------------------------------------------------------------------

# Slices 1 to 6 hold a column queue back to back with a row queue, and two
# more row queues stand alone at 3/8 and 5/8 of the width. Row queues face
# the row arbiters at the middle, column queues face away from it, and no
# vertical cut crosses more than one stack.
set row_x {}
for {set column 1} {$column <= 6} {incr column} {
  set centre [site_snap [expr {$core_lx + ($column + 0.5) * $slice}]]
  if {$column == 6} {
    set centre [expr {min($centre, $east_end - $channel_width - $queue_width)}]
  }
  if {$column <= 3} {
    set column_x($column) [expr {$centre - $queue_width}]
    set column_orient($column) R0
    lappend row_x [list $centre MY]
  } else {
    set column_x($column) $centre
    set column_orient($column) MY
    lappend row_x [list [expr {$centre - $queue_width}] R0]
  }
  if {$column == 3} {
    lappend row_x [list [site_snap [expr {$core_lx + 3 * $slice - $queue_width / 2}]] MY]
  }
  if {$column == 5} {
    lappend row_x [list [site_snap [expr {$core_lx + 5 * $slice - $queue_width / 2}]] R0]
  }
}
set row_x [lsort -real -index 0 $row_x]

for {set column 0} {$column < 8} {incr column} {
  lassign [lmap item [lsort -index 0 [dict get $queue_pairs [expr {8 + $column}]]] {lindex $item 1}] upper lower
  place_stack $upper $lower $column_x($column) $column_orient($column)
}
for {set row 0} {$row < 8} {incr row} {
  lassign [lmap item [lsort -index 0 [dict get $queue_pairs $row]] {lindex $item 1}] upper lower
  lassign [lindex $row_x $row] x orientation
  place_stack $upper $lower $x $orientation
}

# -----------------------------------------------------------------------------
# Halos
# -----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
    [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
}
