# -----------------------------------------------------------------------------
# clock.tcl
# Clock trees of core_clk and mem_clk
# -----------------------------------------------------------------------------

# Not built yet. The next stage reads 3_groute.odb, takes the macros' clock
# pins off the tree and hangs them on the register tree afterwards, builds
# a buffered trunk from the north-west core_clk pin toward the centre on M6
# and M7 with a non-default rule, lets the tree builder balance everything
# below it within 25 ps (gated branches included), builds mem_clk's own tree
# at the east end, sources the SDC again with clock_tree_built set, and
# repairs setup and hold at both corners.

source flow/settings.tcl
error "clock.tcl: the clock tree stage is not written yet"
