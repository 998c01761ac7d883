# -----------------------------------------------------------------------------
# repair.tcl
# Hold repair, shared by the stages after the clock tree
# -----------------------------------------------------------------------------

# Hold repair pads the functional paths and, with scan_en free, the shift
# paths too. It may use the delay cells of hold_delay_cells, which the
# other repairs do not.
proc repair_hold {} {
  global hold_repair_frees_scan_enable hold_delay_cells hold_margin
  if {$hold_repair_frees_scan_enable} {
    unset_case_analysis [get_ports scan_en]
  }
  unset_dont_use $hold_delay_cells
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $hold_delay_cells
  set_case_analysis 0 [get_ports scan_en]
}

# Electrical repair with scan_en free, so that the scan_en tree is repaired
# with the rest. The estimate leaves out wires of nets under a constant, so
# it is made again once scan_en is free: on the clock stage of
# flow-fb5a01b, the scan enable pins read at most 265.8 ps of slew right
# after unset_case_analysis and 611.9 ps (234 pins over 320 ps) after a new
# estimate, and repair_design then added 95 buffers and left 303.1 ps. The
# argument is the estimate's option: -placement or -global_routing.
proc repair_design_scan_free {estimate} {
  unset_case_analysis [get_ports scan_en]
  estimate_parasitics $estimate
  repair_design
  set_case_analysis 0 [get_ports scan_en]
  estimate_parasitics $estimate
}

# Every port that switches has a buffer of its own between it and the
# logic, which sign-off's electrical check asks for. Placement gives each
# port one, but later repairs may trade one for an inverter or hang a gate
# on the port's net: in the first run with port buffers, 20 ports met an
# inverter or a gate by the end. Such ports get a buffer again here. Clock
# ports (the tree's root buffers stand there), unread inputs and outputs
# tied to a constant are left as they are.
proc is_port_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc buffer_bare_ports {} {
  global port_buffer_cell
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set buffered 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
      continue
    }
    set iterms [$net getITerms]
    if {[$bterm getIoType] eq "INPUT"} {
      set cells [lmap iterm $iterms {$iterm getInst}]
    } else {
      set cells {}
      foreach iterm $iterms {
        if {[$iterm isOutputSignal]} {
          lappend cells [$iterm getInst]
        }
      }
      if {[llength $cells] == 1 && [string match TIE* [[[lindex $cells 0] getMaster] getName]]} {
        continue
      }
    }
    set bare 0
    foreach cell $cells {
      if {![is_port_buffer $cell]} {
        set bare 1
      }
    }
    if {$bare} {
      insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]]
      incr buffered
    }
  }
  puts "Port buffers: $buffered ports given a buffer again"
}
