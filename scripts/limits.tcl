# -----------------------------------------------------------------------------
# limits.tcl
# Limits of the clock, utilization and SLVT checks
# -----------------------------------------------------------------------------

# They stand apart from the flow's settings, which every layout stage reads,
# so that a limit changes no stage.

# Clock limits of the specification's clock structure, in ps. The skew of
# arrivals midway between early and late holds the tree's 25 ps and the
# clock-gate spread's 20 ps. The skew with derates also holds the 15 ps of
# on-chip variation.
set clock_insertion_limit      380
set clock_midpoint_skew_limit  45
set clock_skew_limit           60
set port_register_spread_limit 30
set clock_gate_cells           ICG*
set port_register_ports        {core_* mgmt_* axi_*}

# Clock pin slew, held at the typical corner only
set clock_slew_limit           60
set clock_slew_corner          tt

# Starting utilization and the floorplan check's window above it
set utilization_limit          0.56

# A utilization miss that signoff/pending lists: the figure that opens the
# row of the key, as a fraction, or "" without a row. A row that opens with
# no figure stops the check.
proc listed_utilization {key} {
  if {$key eq ""} {
    return ""
  }
  set pending [open signoff/pending]
  set listed ""
  while {[gets $pending line] >= 0} {
    if {[lindex [split [string trim $line]] 0] ne $key} {
      continue
    }
    if {![regexp "^$key\\s+(\[0-9\]+\\.\[0-9\])%" $line -> figure]} {
      close $pending
      error "the $key row of signoff/pending does not open with a utilization figure"
    }
    set listed [expr {$figure / 100.0}]
  }
  close $pending
  return $listed
}

# Share of SLVT among the standard cells, by count
set slvt_share_limit           0.35
