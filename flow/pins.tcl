# -----------------------------------------------------------------------------
# pins.tcl
# Pin placement by edge, core column and port
# -----------------------------------------------------------------------------

set die      [$block getDieArea]
set die_lx   [expr {[$die xMin] / double($dbu)}]
set die_ly   [expr {[$die yMin] / double($dbu)}]
set die_ux   [expr {[$die xMax] / double($dbu)}]
set die_uy   [expr {[$die yMax] / double($dbu)}]
set tech     [[ord::get_db] getTech]

# Pin slots on every second track of two layers, sorted along the edge
proc pin_slots {layers low high} {
  global track_grid pin_track_step
  set slots {}
  foreach layer $layers {
    lassign [dict get $track_grid $layer] x_offset x_pitch y_offset y_pitch
    if {[[[[ord::get_db] getTech] findLayer $layer] getDirection] eq "VERTICAL"} {
      set offset $x_offset
      set pitch  $x_pitch
    } else {
      set offset $y_offset
      set pitch  $y_pitch
    }
    set step  [expr {$pitch * $pin_track_step}]
    set first [expr {int(ceil(($low - $offset) / $step))}]
    for {set k $first} {$offset + $k * $step <= $high} {incr k} {
      lappend slots [list [format %.3f [expr {$offset + $k * $step}]] $layer]
    }
  }
  return [lsort -real -index 0 $slots]
}

# Spread pins in order over the slots, keeping the ends free
proc place_edge {names slots edge} {
  global die_lx die_ly die_ux die_uy pin_depth tech dbu
  set count [llength $names]
  set total [llength $slots]
  if {$count > $total} {
    error "pins: $count pins on the $edge edge, only $total slots"
  }
  set index 0
  foreach name $names {
    lassign [lindex $slots [expr {int(($index + 0.5) * $total / $count)}]] position layer
    set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
    switch $edge {
      north { set location [list $position $die_uy]; set size [list $width $pin_depth] }
      south { set location [list $position $die_ly]; set size [list $width $pin_depth] }
      east  { set location [list $die_ux $position]; set size [list $pin_depth $width] }
      west  { set location [list $die_lx $position]; set size [list $pin_depth $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    incr index
  }
}

# -----------------------------------------------------------------------------
# Ports by query
# -----------------------------------------------------------------------------

# Link fields in pin order within a port, with their width per port
set link_fields {
  core_in_valid 1  core_in_type 4  core_in_dest 6  core_in_data 64  core_in_credit 2
  core_out_valid 1 core_out_type 4 core_out_src 6  core_out_data 64 core_out_credit 2
}
set field_order [dict keys $link_fields]
set east_order  {axi_aw axi_w axi_b mem_clk mem_rst_n axi_ar axi_r}
set west_order  {core_rst_n mgmt_in mgmt_out scan_en scan}

set column_pins [dict create]
set east_pins   {}
set west_pins   {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit
  if {$bit eq ""} {
    set bit 0
  }
  if {[dict exists $link_fields $base]} {
    set port   [expr {$bit / [dict get $link_fields $base]}]
    set row    [expr {$port / 8}]
    set column [expr {$port % 8}]
    set edge   [expr {$row < 4 ? "north" : "south"}]
    set key    [format "%d %02d %05d" $row [lsearch $field_order $base] $bit]
    dict lappend column_pins "$edge $column" [list $key $name]
  } elseif {$name eq "core_clk"} {
    set clock_pin $name
  } elseif {[regexp {^(axi_(aw|w|b|ar|r)|mem_clk|mem_rst_n)} $base -> group]} {
    lappend east_pins [list [format "%d %s %05d" [lsearch $east_order $group] $base $bit] $name]
  } elseif {[regexp {^(core_rst_n|mgmt_in|mgmt_out|scan_en|scan)} $base -> group]} {
    # Each chain's scan_in and scan_out sit side by side
    if {$group eq "scan"} {
      set base [format "%05d %s" $bit $base]
    }
    lappend west_pins [list [format "%d %s %05d" [lsearch $west_order $group] $base $bit] $name]
  } else {
    error "pins: no edge for port $name"
  }
}

# -----------------------------------------------------------------------------
# North and south edges: one column group under each core column
# -----------------------------------------------------------------------------

set group_margin 0.5
for {set column 0} {$column < $column_slices} {incr column} {
  set low  [expr {$core_lx + $column * $slice + $group_margin}]
  set high [expr {$core_lx + ($column + 1) * $slice - $group_margin}]
  set slots [pin_slots $north_south_layers $low $high]
  foreach edge {north south} {
    set names [lmap item [lsort -index 0 [dict get $column_pins "$edge $column"]] {lindex $item 1}]
    place_edge $names $slots $edge
  }
}

# -----------------------------------------------------------------------------
# East and west edges, within the height that revision short keeps
# -----------------------------------------------------------------------------

set side_high [expr {$core_uy - 1.0}]
set side_low  [expr {$core_uy - min((1.0 - $short_height_cut) * $full_height, $short_height) + 1.0}]

place_edge [lmap item [lsort -index 0 $east_pins] {lindex $item 1}] \
  [pin_slots $east_west_layers $side_low $side_high] east

# core_clk enters at the north-west corner, on the top M6 slot of the core
set clock_slot [lindex [pin_slots M6 $side_low $core_uy] end]
place_edge [list $clock_pin] [list $clock_slot] west
place_edge [lmap item [lsort -index 0 $west_pins] {lindex $item 1}] \
  [pin_slots $east_west_layers $side_low [expr {[lindex $clock_slot 0] - 2.0}]] west
