# -----------------------------------------------------------------------------
# reset_tree.tcl
# Buffer trees for the synchronized core reset
# -----------------------------------------------------------------------------

# The core reset synchronizer drives the asynchronous clear of one reset
# stage in every unit, spread over the whole core. Buffered for slew, that
# net becomes one chain from end to end and misses the recovery check by
# hundreds of ps, and timing repair leaves it so. The chain is taken out, the
# synchronizer moves to the middle of its loads, and the loads are split in
# halves along the longer side, with a buffer in the middle of each half,
# until a group is small. The tree is then kept out of later repairs.

proc pin_location {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[$iterm getInst] getLocation] x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc middle_of {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [pin_location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc compare_on_axis {axis a b} {
  set first  [lindex [pin_location $a] $axis]
  set second [lindex [pin_location $b] $axis]
  return [expr {$first < $second ? -1 : ($first > $second ? 1 : 0)}]
}

proc is_buffer {inst} {
  return [string match {BUF*} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Buffers from a net down to the first cells that are not buffers
proc buffers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst]} {
      lappend found [$inst getName]
      lappend found {*}[buffers_below [output_net $inst]]
    }
  }
  return $found
}

proc split_reset_loads {iterms} {
  global reset_tree_buffer reset_tree_group reset_tree_span
  set xs [lmap iterm $iterms {lindex [pin_location $iterm] 0}]
  set ys [lmap iterm $iterms {lindex [pin_location $iterm] 1}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] <= $reset_tree_group || max($span_x, $span_y) <= $reset_tree_span} {
    return {}
  }

  set axis   [expr {$span_x >= $span_y ? 0 : 1}]
  set sorted [lsort -command [list compare_on_axis $axis] $iterms]
  set half   [expr {[llength $sorted] / 2}]
  set added  {}
  foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
    set pins [lmap iterm $part {
      format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]
    set buffer [insert_buffer -buffer_cell $reset_tree_buffer -load_pins [get_pins $pins] \
                  -location [middle_of $part] -buffer_name reset_tree -net_name reset_tree]
    lappend added [get_name $buffer]
    lappend added {*}[split_reset_loads $part]
  }
  return $added
}

proc build_reset_tree {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  # The gate behind the synchronizer that drives the reset stages' clears,
  # through whatever buffers placement and repair have put in
  set root_gate ""
  foreach inst [$block getInsts] {
    if {![string match {*u_reset_stage.stage*} [$inst getName]]} {
      continue
    }
    set clear [$inst findITerm RESETN]
    if {$clear eq "NULL" || [$clear getNet] eq "NULL"} {
      continue
    }
    set driver [driver_of [$clear getNet]]
    while {$driver ne "" && [is_buffer $driver]} {
      set driver [driver_of [input_net $driver]]
    }
    if {$root_gate eq ""} {
      set root_gate $driver
    } elseif {$driver ne $root_gate} {
      error "reset tree: reset stages behind more than one driver"
    }
  }
  if {$root_gate eq ""} {
    error "reset tree: no reset stage found"
  }

  set root_net [output_net $root_gate]
  set chain [buffers_below $root_net]
  if {[llength $chain]} {
    remove_buffers {*}$chain
  }
  set loads {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }

  # The synchronizer and its gate go to the middle of the loads
  lassign [middle_of $loads] x y
  set movers [list $root_gate]
  foreach iterm [$root_gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set source [driver_of [$iterm getNet]]
    while {$source ne "" && [is_buffer $source]} {
      lappend movers $source
      set iterm [lindex [lmap pin [$source getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0]
      set source [driver_of [$iterm getNet]]
    }
  }
  foreach inst [$block getInsts] {
    if {[string match {u_core_reset_sync.*} [$inst getName]]} {
      lappend movers $inst
    }
  }
  foreach inst $movers {
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  }

  set buffers [split_reset_loads $loads]

  # Root buffer beside the gate
  global reset_root_buffer
  set pins {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  set root_buffer [insert_buffer -buffer_cell $reset_root_buffer -load_pins [get_pins $pins] \
                     -location [list $x $y] -buffer_name reset_root -net_name reset_root]
  lappend buffers [get_name $root_buffer]
  puts [format "Reset tree: %d loads of %s, %d chain buffers taken out, %d tree buffers and a root buffer, root at (%.1f, %.1f)" \
    [llength $loads] [$root_gate getName] [llength $chain] [expr {[llength $buffers] - 1}] $x $y]

  # Kept as built by later repairs
  foreach name $buffers {
    set inst [$block findInst $name]
    set_dont_touch [get_cells $name]
    set_dont_touch [get_nets [[output_net $inst] getName]]
  }
  set_dont_touch [get_nets [$root_net getName]]
}
