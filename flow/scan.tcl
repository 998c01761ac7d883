# -----------------------------------------------------------------------------
# scan.tcl
# Scan flop swap and chain stitching by location
# -----------------------------------------------------------------------------

# Flops with an asynchronous reset have no scan twin in the kit. They keep
# their cell and get a mux in front (AO22 with the inverted scan_en).
set async_flop_pattern {DFFASRHQN*}

proc scan_connect {inst pin net} {
  [$inst findITerm $pin] connect $net
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

# -----------------------------------------------------------------------------
# Swap, after the floorplan
# -----------------------------------------------------------------------------

proc swap_scan_flops {} {
  global scan_twins async_flop_pattern scan_mux_master scan_inverter
  set block  [ord::get_db_block]
  set db     [ord::get_db]
  set enable [$block findNet scan_en]

  set enable_low [odb::dbNet_create $block scan_en_low]
  set inverter [odb::dbInst_create $block [$db findMaster $scan_inverter] scan_en_inverter]
  scan_connect $inverter A $enable
  scan_connect $inverter Y $enable_low

  set swapped 0
  set muxed   0
  set gates   0
  set released {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name   [$inst getName]
    if {[string match ICG* $master]} {
      # Synthesis ties the test enable of the gates it inferred low
      set test_enable [$inst findITerm SE]
      if {[$test_enable getNet] ne $enable} {
        if {[$test_enable getNet] ne "NULL"} {
          lappend released [$test_enable getNet]
        }
        $test_enable disconnect
        $test_enable connect $enable
        incr gates
      }
    } elseif {[dict exists $scan_twins $master]} {
      set data  [pin_net $inst D]
      set clock [pin_net $inst CLK]
      set out   [pin_net $inst QN]
      odb::dbInst_destroy $inst
      set flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
      scan_connect $flop D $data
      scan_connect $flop CLK $clock
      if {$out ne "NULL"} {
        scan_connect $flop QN $out
      }
      scan_connect $flop SE $enable
      incr swapped
    } elseif {[string match $async_flop_pattern $master]} {
      set data [pin_net $inst D]
      set muxed_data [odb::dbNet_create $block ${name}_scan_data]
      set mux [odb::dbInst_create $block [$db findMaster $scan_mux_master] ${name}_scan_mux]
      scan_connect $mux A1 $enable_low
      scan_connect $mux A2 $data
      scan_connect $mux B1 $enable
      scan_connect $mux Y $muxed_data
      [$inst findITerm D] disconnect
      scan_connect $inst D $muxed_data
      incr muxed
    }
  }
  # Ties that now drive nothing go
  foreach net [lsort -unique $released] {
    if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
      odb::dbNet_destroy $net
    }
  }
  puts "Scan swap: $swapped flops swapped, $muxed asynchronous-reset flops muxed, $gates clock gates on scan_en"
}

# -----------------------------------------------------------------------------
# Stitch, after global placement
# -----------------------------------------------------------------------------

# Clock source of a net, through buffers, inverters and clock gates
set clock_sources [dict create]

proc clock_source {net} {
  global clock_sources
  set key [$net getName]
  if {![dict exists $clock_sources $key]} {
    dict set clock_sources $key [trace_clock_source $net]
  }
  return [dict get $clock_sources $key]
}

proc trace_clock_source {net} {
  while {1} {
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
      return [$net getName]
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [pin_net $driver CLK]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return [$driver getName]
    }
  }
}

proc stitch_scan_chains {report_file} {
  global scan_chain_limit synchronizer_first synchronizer_second async_flop_pattern
  set block [ord::get_db_block]
  set db    [ord::get_db]

  # One chain for each scan_in port of the netlist
  set scan_chain_count 0
  foreach bterm [$block getBTerms] {
    if {[string match {scan_in\[*} [$bterm getName]]} {
      incr scan_chain_count
    }
  }

  # Scan cells with their scan input and output
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      set input [$inst findITerm SI]
    } elseif {[string match $async_flop_pattern $master]} {
      set input [[$block findInst [$inst getName]_scan_mux] findITerm B2]
    } else {
      continue
    }
    lassign [$inst getLocation] x y
    set domain [clock_source [pin_net $inst CLK]]
    dict set cells [$inst getName] [list $domain $x $y $input [$inst findITerm QN]]
  }

  # A synchronizer's second stage rides right behind its first stage
  set followers [dict create]
  dict for {name cell} $cells {
    if {[string first $synchronizer_first $name] >= 0} {
      set second [string map [list $synchronizer_first $synchronizer_second] $name]
      if {[dict exists $cells $second]} {
        dict set followers $name $second
      }
    }
  }
  set riders [dict create]
  foreach second [dict values $followers] {
    dict set riders $second 1
  }

  set units [dict create]
  dict for {name cell} $cells {
    if {[dict exists $riders $name]} {
      continue
    }
    lassign $cell domain x y
    set members [list $name]
    if {[dict exists $followers $name]} {
      lappend members [dict get $followers $name]
    }
    dict lappend units $domain [list $x $y $members]
  }

  # Chains per domain: each domain first gets the chains that its cells
  # need at the limit, then every spare chain goes to the domain whose
  # chains are longest, so the longest chain is as short as it can be
  set total [dict size $cells]
  set size_of [dict create]
  set chains_of [dict create]
  dict for {domain list} $units {
    dict set size_of $domain [llength [concat {*}[lmap unit $list {lindex $unit 2}]]]
    dict set chains_of $domain [expr {int(ceil(double([dict get $size_of $domain]) / $scan_chain_limit))}]
  }
  set given [tcl::mathop::+ {*}[dict values $chains_of]]
  for {} {$given < $scan_chain_count} {incr given} {
    set longest ""
    set length 0.0
    dict for {domain count} $chains_of {
      set average [expr {double([dict get $size_of $domain]) / $count}]
      if {$average > $length} {
        set longest $domain
        set length $average
      }
    }
    dict incr chains_of $longest
  }
  if {$given > $scan_chain_count} {
    puts "Scan stitch: $total cells do not fit $scan_chain_count chains of $scan_chain_limit"
  }

  # Each chain takes a band of the height, north first. It runs east on
  # the upper half of its band and back west on the lower half, so both of
  # its ends sit at the west edge beside the scan pins.
  set report [open $report_file w]
  set index 0
  set indices_of [dict create]
  foreach domain [lsort [dict keys $units]] {
    set list  [dict get $units $domain]
    set count [dict get $chains_of $domain]
    set list  [lsort -integer -decreasing -index 1 $list]
    set size  [dict get $size_of $domain]
    set first 0
    set cells_before 0
    for {set chain 0} {$chain < $count} {incr chain} {
      # Bands are cut by cells, since a synchronizer's two stages are one unit
      set last $first
      while {$last < [llength $list] && $cells_before < ($chain + 1) * $size / $count} {
        incr cells_before [llength [lindex $list $last 2]]
        incr last
      }
      set band  [lrange $list $first [expr {$last - 1}]]
      set first $last
      set half  [expr {[llength $band] / 2}]
      set east  [lsort -integer -increasing -index 0 [lrange $band 0 [expr {$half - 1}]]]
      set west  [lsort -integer -decreasing -index 0 [lrange $band $half end]]
      set order [concat {*}[lmap unit [concat $east $west] {lindex $unit 2}]]

      set net [[$block findBTerm "scan_in\[$index\]"] getNet]
      foreach name $order {
        lassign [dict get $cells $name] cell_domain x y input output
        $input connect $net
        set net [$output getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block ${name}_scan_out]
          $output connect $net
        }
      }

      # The last cell drives scan_out through a buffer, in place of the
      # constant that synthesis left there
      set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
      foreach iterm [$port_net getITerms] {
        set constant [$iterm getInst]
        $iterm disconnect
        set driving 0
        foreach other [$constant getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            set driving 1
          }
        }
        if {!$driving} {
          odb::dbInst_destroy $constant
        }
      }
      set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$index]
      scan_connect $buffer A $net
      scan_connect $buffer Y $port_net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED

      dict lappend indices_of $domain $index
      puts $report [format "chain %2d  %-10s %5d cells  first %s  last %s" \
        $index $domain [llength $order] [lindex $order 0] [lindex $order end]]
      incr index
    }
  }
  close $report
  puts "Scan stitch: $index chains over $total cells"

  # The constraints time the scan ports of these chains on their clock
  global scan_chains_of_clock
  dict for {domain chains} $scan_chains_of_clock {
    if {[dict get $indices_of $domain] ne $chains} {
      error "scan stitch: $domain chains are [dict get $indices_of $domain], the constraints expect $chains"
    }
  }
}

# -----------------------------------------------------------------------------
# Restitch, after the clock tree
# -----------------------------------------------------------------------------

# Scan cell whose scan input a pin is, or ""
proc scan_cell_of_input {iterm} {
  set inst   [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin    [[$iterm getMTerm] getName]
  if {[string match SDFH* $master] && $pin eq "SI"} {
    return [$inst getName]
  }
  if {$pin eq "B2" && [string match *_scan_mux [$inst getName]]} {
    return [string range [$inst getName] 0 end-9]
  }
  return ""
}

proc scan_input_of {block name} {
  set inst [$block findInst $name]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    return [$inst findITerm SI]
  }
  return [[$block findInst ${name}_scan_mux] findITerm B2]
}

proc is_scan_repeater {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# Scan cells and the scan_out port that a net reaches through buffers and
# inverters, each with the first pin on the way
proc scan_successors {net} {
  set found {}
  set queue [list [list $net ""]]
  set seen  [dict create [$net getName] 1]
  while {[llength $queue]} {
    lassign [lindex $queue 0] current first
    set queue [lrange $queue 1 end]
    foreach bterm [$current getBTerms] {
      if {[string match {scan_out\[*} [$bterm getName]]} {
        lappend found [list port [$bterm getName] $first]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set hop [expr {$first eq "" ? $iterm : $first}]
      set cell [scan_cell_of_input $iterm]
      if {$cell ne ""} {
        lappend found [list cell $cell $hop]
        continue
      }
      set inst [$iterm getInst]
      if {[is_scan_repeater $inst]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL" && ![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend queue [list $next $hop]
        }
      }
    }
  }
  return $found
}

# Buffers and inverters left driving nothing go, back to the first cell
# that still drives a load
proc drop_idle_repeaters {net} {
  set dropped 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "" || ![is_scan_repeater $driver]} {
      break
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr dropped
    set net $input
  }
  return $dropped
}

# Distance from cell to cell along a chain, in um
proc chain_length {block names} {
  set dbu [$block getDbUnitsPerMicron]
  set length 0.0
  set last ""
  foreach name $names {
    lassign [[$block findInst $name] getLocation] x y
    if {$last ne ""} {
      lassign $last last_x last_y
      set length [expr {$length + (abs($x - $last_x) + abs($y - $last_y)) / double($dbu)}]
    }
    set last [list $x $y]
  }
  return $length
}

# Each chain keeps its cells and ports, and its cells are put in runs of
# one clock leaf net, so that the shift from one cell to the next stays on
# one leaf and needs no hold buffer.
proc restitch_scan_chains {report_file} {
  global synchronizer_first synchronizer_second scan_leaf_window
  set block  [ord::get_db_block]
  set report [open $report_file w]
  puts $report [format "%-5s %6s %6s %9s %9s %10s %10s" chain cells leaves "before" "after" "length um" "before um"]

  set totals [dict create cells 0 before 0 after 0 dropped 0 length 0.0 old_length 0.0]
  foreach bterm [lsort -dictionary [lmap term [$block getBTerms] {
      expr {[string match {scan_in\[*} [$term getName]] ? [$term getName] : [continue]}}]] {
    set index [string range $bterm 8 end-1]
    set head  [[$block findBTerm $bterm] getNet]

    # Old order, from the scan input port to the scan output port
    set order {}
    set net $head
    set tail_pin ""
    while {1} {
      set next [scan_successors $net]
      if {[llength $next] != 1} {
        error "scan restitch: chain $index has [llength $next] ways on from net [$net getName]"
      }
      lassign [lindex $next 0] kind name hop
      if {$kind eq "port"} {
        if {$name ne "scan_out\[$index\]"} {
          error "scan restitch: chain $index ends at $name"
        }
        set tail_pin $hop
        break
      }
      lappend order $name
      set net [[[$block findInst $name] findITerm QN] getNet]
    }

    # Units: a synchronizer's first stage with its second stage
    set units {}
    for {set i 0} {$i < [llength $order]} {incr i} {
      set name [lindex $order $i]
      set unit [list $name]
      if {[string first $synchronizer_first $name] >= 0} {
        set second [string map [list $synchronizer_first $synchronizer_second] $name]
        if {[lindex $order [expr {$i + 1}]] eq $second} {
          lappend unit $second
          incr i
        }
      }
      lappend units [list $i $unit]
    }

    # The next unit is the first one within the window ahead on the old
    # path that shares the last unit's leaf, or else the first one left.
    # The chain then takes each leaf's cells in one run where they lie
    # close together, and strays from its old path by the window at most.
    set leaf_of [dict create]
    foreach entry $units {
      set unit [lindex $entry 1]
      dict set leaf_of $unit [[[[$block findInst [lindex $unit 0]] findITerm CLK] getNet] getName]
    }
    set left [lmap entry $units {lindex $entry 1}]
    set new_order {}
    set leaf ""
    while {[llength $left]} {
      set pick 0
      set reach [expr {min($scan_leaf_window, [llength $left])}]
      for {set j 0} {$j < $reach} {incr j} {
        if {[dict get $leaf_of [lindex $left $j]] eq $leaf} {
          set pick $j
          break
        }
      }
      set unit [lindex $left $pick]
      set left [lreplace $left $pick $pick]
      lappend new_order {*}$unit
      set leaf [dict get $leaf_of $unit]
    }
    set leaves [llength [lsort -unique [dict values $leaf_of]]]

    # Leaf changes along the chain, before and after
    set changes [dict create before 0 after 0]
    foreach {key list} [list before $order after $new_order] {
      set last ""
      foreach name $list {
        set leaf [[[$block findInst $name] findITerm CLK] getNet]
        if {$last ne "" && $leaf ne $last} {
          dict incr changes $key
        }
        set last $leaf
      }
    }

    # Connections in the new order
    set dropped 0
    set previous $head
    foreach name $new_order {
      set input [scan_input_of $block $name]
      set old [$input getNet]
      if {$old ne $previous} {
        $input disconnect
        $input connect $previous
        incr dropped [drop_idle_repeaters $old]
      }
      set previous [[[$block findInst $name] findITerm QN] getNet]
    }
    set previous_cell [$block findInst [lindex $new_order end]]
    set length     [chain_length $block $new_order]
    set old_length [chain_length $block $order]

    # The scan output path moves to the new last cell
    set old [$tail_pin getNet]
    if {$old ne $previous} {
      $tail_pin disconnect
      $tail_pin connect $previous
      incr dropped [drop_idle_repeaters $old]
      set out_inst [$tail_pin getInst]
      if {[string match scan_out_buffer_* [$out_inst getName]]} {
        $out_inst setLocation {*}[$previous_cell getLocation]
      }
    }

    puts $report [format "%-5s %6d %6d %9d %9d %10.0f %10.0f" $index [llength $order] $leaves \
      [dict get $changes before] [dict get $changes after] $length $old_length]
    dict incr totals cells [llength $order]
    dict incr totals before [dict get $changes before]
    dict incr totals after [dict get $changes after]
    dict incr totals dropped $dropped
    dict set totals length [expr {[dict get $totals length] + $length}]
    dict set totals old_length [expr {[dict get $totals old_length] + $old_length}]
  }
  close $report
  puts [format "Scan restitch: %d cells, leaf changes along the chains %d before and %d after, %d repeaters dropped, chain wire %.0f um (%.0f um before)" \
    [dict get $totals cells] [dict get $totals before] [dict get $totals after] [dict get $totals dropped] \
    [dict get $totals length] [dict get $totals old_length]]
}
