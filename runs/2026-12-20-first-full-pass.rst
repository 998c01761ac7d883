=====================================================
First pass through clock trees and routing (2026-12-20)
=====================================================

The netlist of place-006385e was taken through the stages after placement
with ``make final`` at 8 threads: clock trees with setup and hold repair,
the global route after the trees, detailed routing on M1 to M7 and the ECO
stage. The run is named after commit 028b411, whose stage scripts it used;
its synthesis, placement, clock and global route inputs are those of
commit 872b398, which differ only in stages that come later. Timing is at
SS for setup and FF for hold, with 5% derates and 10% on the macros.

Stages
======

The stages of flow-028b411 are listed below.

==============  ==========  =========  =============================================================
Stage           Wall time   Peak       Result
==============  ==========  =========  =============================================================
clock           3 min       4.0 GB     core_clk tree 409 to 444 ps, skew 35 ps by the tree builder;
                                       mem_clk 163 to 189 ps; setup WNS -126.8 ps, TNS -335 ps;
                                       hold +1.0 ps at FF; shift-path hold +5.7 ps
regroute        1 min       2.9 GB     2,334 tracks over capacity on 1,680 gcell edges; setup
                                       -126.7 ps and hold -7.2 ps on the global routes
route           9 min       7.9 GB     13 violations left: 4 M1 corner spacing, 3 cut spacing,
                                       3 end of line, 3 shorts
eco             9 min       7.6 GB     the 13 nets rerouted after their wires were destroyed came
                                       out open; 16 violations, extraction refused
==============  ==========  =========  =============================================================

An earlier detailed route of the same kind (route-exp, on the clocked
database of 006385e, outside the make flow) started from 2,028 gcell edges
over capacity and left 8 violations after 13.5 minutes in 7.9 GB. The route
stage accepts up to 3,000 such edges on that evidence.

The route stage first stopped at extraction, which refuses a layout with
shorts, before it had written its database. It now writes the database
first and is timed only when clean. The ECO stage's first way of clearing
the leftover violations, destroying the wires of their nets and routing
them incrementally, left those nets open; it now calls the router once more
on the whole layout and stops if violations remain.

Hold buffers
============

The clock stage added 39,870 hold buffers: 9,147 on shift paths alone,
30,625 on functional paths alone and 98 on both. Most of the functional ones
pad the core port inputs into the input buffer entries. Those inputs have a
minimum delay of 0 ps at the mean clock arrival, and every input buffer
register clocked later than the mean needs the difference and its hold time
in buffers. Some of these buffers sit on the inputs' setup paths as well,
which is where the setup WNS of -126.8 ps lies (core_in_type into
input_drop_operand of port 9, with 7 hold buffers on the path). A restitch
of the scan chains along the clock leaves (run clock-4) cut the shift-path
buffers by 27% but all buffers by 1%, and was not kept.

Not reached
===========

Fill, extraction, the final netlist and SPEF, the merged GDS, the final
picture and the whole sign-off were not reached on this netlist.

Clock check
===========

``make check-clock`` on the clock stage of flow-028b411 (placement
estimates, 10 minutes) gave the figures below.

==================================  ========  ========  ========
Figure                              SS        FF        Limit
==================================  ========  ========  ========
Insertion delay, latest sink        483.0 ps  354.5 ps  380 ps
Skew over all sinks                 41.3 ps   45.3 ps   60 ps
Port registers, spread from mean    22.8 ps   24.3 ps   30 ps
==================================  ========  ========  ========

The latest sink at SS is a register of the sync pipeline at the west end;
only the insertion delay at SS misses.
