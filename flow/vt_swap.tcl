# -----------------------------------------------------------------------------
# vt_swap.tcl
# Setup repair on the routed database by threshold swaps alone: procedures
# that the ECO stage calls
# -----------------------------------------------------------------------------
#
# A cell and its twin of another threshold flavor have the same outline and
# the same pins, so a swap needs no new wire. The script swaps cells on the
# paths that miss the setup margin, one at a time, each to its next faster
# flavor, and keeps a swap only where the path's end gains and hold through
# the cell stays at the hold margin. It takes the database's cells, places
# and nets before and after, and stops the stage on any change but a swap
# to a twin of the same drawing.
#
# The place-and-route tool's own setup repair, limited to threshold swaps,
# was not used: on the routed database of a trial it also put in cells of
# another size and pin shape (an INVx1 became an INVxp33), and hold buffers
# that cut routed wires.

proc cell_family {master} {
  if {![regexp {^(.*_ASAP7_75t)_(R|L|SL)$} $master -> family flavor]} {
    return ""
  }
  return $family
}

# Outline, pin shapes and obstructions of a master, as a list to compare
proc master_drawing {name} {
  set master [[ord::get_db] findMaster $name]
  set drawing [list [$master getWidth] [$master getHeight]]
  foreach mterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$master getMTerms]] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend drawing [$mterm getName] [lsort $shapes]
  }
  set shapes {}
  # Implant layers tell the flavor apart and are left out
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] ni {ROUTING CUT}} {
      continue
    }
    lappend shapes [list [expr {$layer eq "NULL" ? "" : [$layer getName]}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lappend drawing obstructions [lsort $shapes]
  return $drawing
}

proc cell_snapshot {block} {
  set snapshot [dict create]
  foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend nets [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $snapshot
}

# The faster twin of a cell: the next flavor of its family, from regular
# to low to super-low threshold, where the kit has it with the same
# drawing. The twins of *xp* cells are under dont_use, which keeps the
# other repairs from placing them for their pin access; a swap keeps the
# cell's outline and pins, so replace_cell is let warn.
set flavor_order {R L SL}
proc faster_twin {master} {
  global flavor_order twin_cache
  if {[info exists twin_cache($master)]} {
    return $twin_cache($master)
  }
  set twin ""
  if {[regexp {^(.*_ASAP7_75t)_(R|L|SL)$} $master -> family flavor]} {
    set next [lindex $flavor_order [expr {[lsearch $flavor_order $flavor] + 1}]]
    if {$next ne "" && [[ord::get_db] findMaster ${family}_$next] ne "NULL" &&
        [llength [get_lib_cells -quiet ${family}_$next]] > 0 &&
        [master_drawing $master] eq [master_drawing ${family}_$next]} {
      set twin ${family}_$next
    }
  }
  set twin_cache($master) $twin
  return $twin
}

# Cells of a setup path that the rounds may change: the combinational cells
# between the launching register or port and the capturing register. The
# registers, clock gates and macros stay, so that no clock arrival or scan
# shift path changes through them; registers are tried last, on their own
# (register_swaps).
proc path_data_cells {path_end} {
  set cells {}
  set names {}
  set pins [[$path_end path] pins]
  foreach pin [lrange $pins 1 end] {
    set inst [$pin instance]
    if {$inst eq "NULL" || $inst eq "" || [get_full_name $inst] eq ""} {
      break
    }
    set master [get_property $inst ref_name]
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL|fake)} $master]} {
      break
    }
    set name [get_full_name $inst]
    if {$name ni $names} {
      lappend names $name
      lappend cells $inst
    }
  }
  return $cells
}

proc output_pins {inst} {
  return [get_pins -quiet -of_objects $inst -filter "direction == output"]
}

proc worst_of_pins {pins property} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack eq "" || $slack eq "INF"} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Checks that the only changes between two snapshots are swaps to a twin of
# the same drawing, stops with an error on any other, and returns the
# swaps as a list of cell, old master and new master
proc check_threshold_swaps {before after} {
  if {[dict size $after] != [dict size $before]} {
    error "vt_swap: the swaps changed the cell count from [dict size $before] to [dict size $after]"
  }
  set swapped {}
  dict for {name was} $before {
    if {![dict exists $after $name]} {
      error "vt_swap: cell $name is gone after the swaps"
    }
    set now [dict get $after $name]
    if {[lrange $now 1 end] ne [lrange $was 1 end]} {
      error "vt_swap: cell $name moved or changed its nets in the swaps"
    }
    set old_master [lindex $was 0]
    set new_master [lindex $now 0]
    if {$old_master ne $new_master} {
      if {[master_drawing $old_master] ne [master_drawing $new_master]} {
        error "vt_swap: cell $name went from $old_master to $new_master, whose outline, pins or obstructions differ"
      }
      set family [cell_family $old_master]
      if {$family eq "" || $family ne [cell_family $new_master]} {
        error "vt_swap: cell $name went from $old_master to $new_master, which is no threshold swap"
      }
      lappend swapped [list $name $old_master $new_master]
    }
  }
  return $swapped
}

# Worst hold slack at the scan inputs with scan_en free, the shift paths
proc worst_shift_hold {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend names [$inst getName]/SI
    }
  }
  unset_case_analysis [get_ports scan_en]
  set worst [worst_of_pins [get_pins $names] slack_min]
  set_case_analysis 0 [get_ports scan_en]
  return $worst
}

# Where only the registers are left on a path under the margin, its
# capturing and then its launching register are tried at a faster flavor,
# kept as in the rounds. A faster register also shortens the shift path
# from its output, so the round is undone whole if the worst shift hold
# falls below the hold margin, or below where it was if lower already.
proc register_swaps {margin ends_per_round hold_floor_margin} {
  set ends [find_timing_paths -path_delay max -group_path_count $ends_per_round \
    -endpoint_path_count 1 -sort_by_slack -slack_max $margin]
  if {[llength $ends] == 0} {
    return
  }
  set shift_was [worst_shift_hold]
  set swapped {}
  foreach path_end $ends {
    set end_pin [$path_end pin]
    set registers {}
    foreach pin [list $end_pin [lindex [[$path_end path] pins] 0]] {
      set inst [$pin instance]
      if {$inst ne "NULL" && $inst ne "" && [regexp {^SDF} [get_property $inst ref_name]]} {
        lappend registers $inst
      }
    }
    foreach cell $registers {
      set master [get_property $cell ref_name]
      set twin [faster_twin $master]
      set setup_was [get_property $end_pin slack_max]
      if {$twin eq "" || $setup_was >= $margin} {
        continue
      }
      set outputs [output_pins $cell]
      set hold_was [worst_of_pins $outputs slack_min]
      replace_cell $cell $twin
      set setup_now [get_property $end_pin slack_max]
      set hold_now  [worst_of_pins $outputs slack_min]
      set hold_floor $hold_floor_margin
      if {$hold_was ne "" && $hold_was < $hold_floor} {
        set hold_floor $hold_was
      }
      if {$setup_now > $setup_was && ($hold_now eq "" || $hold_now >= $hold_floor)} {
        lappend swapped [list $cell $master]
      } else {
        replace_cell $cell $master
      }
    }
  }

  set shift_now [worst_shift_hold]
  set shift_floor $hold_floor_margin
  if {$shift_was ne "" && $shift_was < $shift_floor} {
    set shift_floor $shift_was
  }
  if {$shift_now ne "" && $shift_now < $shift_floor} {
    foreach item [lreverse $swapped] {
      replace_cell {*}$item
    }
    puts [format "ECO: register round undone, shift hold %.1f ps against %.1f ps" $shift_now $shift_floor]
    return
  }
  puts [format "ECO: register round: %d ends under %.1f ps, %d register swaps kept, worst setup %.1f ps" \
    [llength $ends] $margin [llength $swapped] [expr {[sta::worst_slack_cmd max] * 1e12}]]
}

# Rounds over the ends under the margin. A swap stays only where the
# path's end gains setup slack and the worst hold slack through the cell
# stays at or above the hold margin (or where it was, if lower already).
# The swaps are checked and written to report_file.
proc threshold_swaps {margin rounds ends_per_round hold_floor_margin report_file} {
  set block [ord::get_db_block]
  set before [cell_snapshot $block]
  set tried [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count $ends_per_round \
      -endpoint_path_count 1 -sort_by_slack -slack_max $margin]
    if {[llength $ends] == 0} {
      break
    }
    set kept 0
    foreach path_end $ends {
      set end_pin [$path_end pin]
      foreach cell [path_data_cells $path_end] {
        set master [get_property $cell ref_name]
        set twin [faster_twin $master]
        set key "[get_full_name $cell]/$twin"
        if {$twin eq "" || [dict exists $tried $key]} {
          continue
        }
        dict set tried $key 1
        set setup_was [get_property $end_pin slack_max]
        if {$setup_was >= $margin} {
          break
        }
        set outputs [output_pins $cell]
        set hold_was [worst_of_pins $outputs slack_min]
        replace_cell $cell $twin
        set setup_now [get_property $end_pin slack_max]
        set hold_now  [worst_of_pins $outputs slack_min]
        set hold_floor $hold_floor_margin
        if {$hold_was ne "" && $hold_was < $hold_floor} {
          set hold_floor $hold_was
        }
        if {$setup_now > $setup_was && ($hold_now eq "" || $hold_now >= $hold_floor)} {
          incr kept
        } else {
          replace_cell $cell $master
        }
      }
    }
    puts [format "ECO: threshold swap round %d: %d ends under %.1f ps, %d swaps kept, worst setup %.1f ps" \
      $round [llength $ends] $margin $kept [expr {[sta::worst_slack_cmd max] * 1e12}]]
    if {$kept == 0} {
      break
    }
  }
  register_swaps $margin $ends_per_round $hold_floor_margin

  set swapped [check_threshold_swaps $before [cell_snapshot $block]]
  set kinds [dict create]
  foreach item $swapped {
    lassign $item name old_master new_master
    dict incr kinds "[lindex [split $old_master _] end]->[lindex [split $new_master _] end]"
  }
  set report [open $report_file w]
  dict for {kind count} $kinds {
    puts $report "$kind $count"
  }
  foreach item $swapped {
    puts $report [join $item " "]
  }
  close $report
  puts "ECO: [llength $swapped] threshold swaps ([join [lmap {k v} $kinds {list $k $v}] {, }])"
}
