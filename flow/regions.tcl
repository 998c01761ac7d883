# -----------------------------------------------------------------------------
# regions.tcl
# Placement regions of the core ports
# -----------------------------------------------------------------------------

# Along a chain from pin to send buffer, bus request and lane register the
# wire is equally long wherever its cells sit, so without regions the placer
# pulls port logic toward the middle of the width. Each core port is held in
# its column slice and in the band at its edge, north for rows 0 to 3 and
# south for rows 4 to 7, for the first pass of global placement. The placer
# keeps every member inside its region and every other cell outside, so the
# buses, the sync manager, the management unit and the stream side take the
# middle band between the port bands.

set block   [ord::get_db_block]
set core    [$block getCoreArea]
set dbu     [$block getDbUnitsPerMicron]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set width   [expr {$core_ux - $core_lx}]
set slice   [expr {$width / $column_slices}]

proc cell_area {inst} {
  global dbu
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Region of a core port, "north C" or "south C" for column C
proc port_key {port} {
  return [format "%s %d" [expr {$port / 8 < 4 ? "north" : "south"}] [expr {$port % 8}]]
}

# -----------------------------------------------------------------------------
# Members by name
# -----------------------------------------------------------------------------

# Synthesis names every cell by the path of its module
set members   [dict create]
set member_of [dict create]
set top_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^g_port\[(\d+)\]\.u_core_port\.} $name -> port]} {
    dict lappend members [port_key $port] $inst
    dict set member_of [$inst getName] [port_key $port]
  } elseif {[string first . $name] < 0} {
    lappend top_cells $inst
  }
}

# The top's own cells, mostly the inverters at the link outputs, join the
# region that most of their neighbours and pins are in
set link_width   {valid 1 type 4 dest 6 src 6 data 64 credit 2}
set fanout_limit 16
foreach inst $top_cells {
  set votes [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $fanout_limit} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[regexp {^core_(in|out)_(valid|type|dest|src|data|credit)\[(\d+)\]$} [$bterm getName] -> - field bit]} {
        dict incr votes [port_key [expr {$bit / [dict get $link_width $field]}]]
      }
    }
    foreach other [$net getITerms] {
      set name [[$other getInst] getName]
      if {[dict exists $member_of $name]} {
        dict incr votes [dict get $member_of $name]
      }
    }
  }
  if {[dict size $votes]} {
    dict lappend members [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0] $inst
  }
}

# -----------------------------------------------------------------------------
# Port bands
# -----------------------------------------------------------------------------

# Each band is as deep as its ports need at the band density
set band_area [dict create north 0.0 south 0.0]
dict for {key list} $members {
  set band [lindex $key 0]
  foreach inst $list {
    dict set band_area $band [expr {[dict get $band_area $band] + [cell_area $inst]}]
  }
}
set port_depth [expr {max([dict get $band_area north], [dict get $band_area south]) / ($width * $port_band_density)}]
set port_depth [expr {ceil($port_depth / $height_grid) * $height_grid}]

# -----------------------------------------------------------------------------
# Regions
# -----------------------------------------------------------------------------

dict for {key list} $members {
  lassign $key band column
  set x0 [expr {$core_lx + $column * $slice}]
  set x1 [expr {$x0 + $slice}]
  if {$band eq "north"} {
    set y0 [expr {$core_uy - $port_depth}]
    set y1 $core_uy
  } else {
    set y0 $core_ly
    set y1 [expr {$core_ly + $port_depth}]
  }
  set region [odb::dbRegion_create $block [string map {" " _} $key]]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set area 0.0
  foreach inst $list {
    $region addInst $inst
    set area [expr {$area + [cell_area $inst]}]
  }
  puts [format "Region %-8s %5d cells %6.0f um2 in (%.2f %.2f) (%.2f %.2f)" $key [llength $list] $area $x0 $y0 $x1 $y1]
}
