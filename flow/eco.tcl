# -----------------------------------------------------------------------------
# eco.tcl
# Changes on a frozen routed database
# -----------------------------------------------------------------------------

# Not written yet. An ECO reads the frozen routed database, applies the
# patch of its own directory, legalizes only new and resized cells, reroutes
# the touched nets incrementally and writes the database and DEF.

source flow/settings.tcl
error "eco.tcl: no ECO is defined"
