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
