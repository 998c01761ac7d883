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
