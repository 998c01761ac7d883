# -----------------------------------------------------------------------------
# limits.tcl
# Limits of the clock, utilization and SLVT checks
# -----------------------------------------------------------------------------

# They stand apart from the flow's settings, which every layout stage reads,
# so that a limit changes no stage.

# Clock limits of the specification's clock structure, in ps
set clock_insertion_limit      380
set clock_skew_limit           60
set port_register_spread_limit 30
set clock_gate_cells           ICG*
set port_register_ports        {core_* mgmt_* axi_*}

# Starting utilization and the floorplan check's window above it
set utilization_limit          0.56

# Share of SLVT among the standard cells, by count
set slvt_share_limit           0.35
