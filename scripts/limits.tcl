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

# Share of SLVT among the standard cells, by count
set slvt_share_limit           0.35
