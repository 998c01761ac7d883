=====================================================
First placements and the port regions (2026-12-20)
=====================================================

The first placements at full size were made to judge the floorplan at the
real clock (680 ps) before any clock tree: revision ``full``, 3:1, 52%
starting utilization, LANES = 1, 8 or 4 threads, one seed. Timing is at SS
with ideal clocks, placement parasitics, 5% derates and 10% on the macros,
before timing repair. Runs 0 to 6i used a copy of the RTL taken while the
sync manager was being changed, so they are not a commit; run 7 and
``place-release`` used the committed RTL.

Runs
====

The runs below decided how the core ports are placed.

======  ============================================================  =============  ===========  ===============  ===============
Run     Change                                                        Port cells     Middle cut   Overflow         WNS at place
                                                                      over 50 um     M4 / M6
                                                                      out
======  ============================================================  =============  ===========  ===============  ===============
trial   first netlist (281,433 cells), flow as first written          not read       95% / 84%    308,000          not read
0       cells named by module, no regions                             15,462         100% / 82%   46,363           -267 ps
1, 2a   hard fences for ports, column slices and row buses            0              not reached  stopped          -736 to -782 ps
2b, 3d  hard fences for the ports only                                0              103% / 84%   60,108           -869 ps
4f, 4g  no regions, two passes or one (controls)                      about 16,000   104 to 107%  47,677           -653 to -726 ps
3e, 4   ports in regions for a first pass, then removed, repair off   about 850      80 to 81%    18,089 - 30,650  -586 to -701 ps
5h, 6i  as 4, repair on in the second pass                            about 350      85% / 71%    18,473 - 19,907  -218 to -322 ps
7       as 5h on the committed RTL (the same as place-release)        525            86% / 75%    22,218           -246 ps
======  ============================================================  =============  ===========  ===============  ===============

Diagnosis
=========

Without regions each port's cells spread along the path from its pins to
the bus midpoint: port 0 (column 0) had 1,310 of its 3,305 cells more than
50 um outside its slice, up to 300 um away, among them its operand buffer
registers and their multiplexers. On a chain of two-pin nets from a pin to
the middle of the die, the wire length is the same wherever a cell sits, so
density spreading and timing pull the cells inward, and every buffer entry
then crosses the middle cut on its own instead of one granted operand.

Hard fences held the ports but made everything worse: cells piled against
the inner edge of each band, wire length rose by about 30% (3.65 to 4.7
million um), and single-cycle paths across the width, which the free
placement had hidden by pulling port logic inward, showed up (stream
delivery to the stream slots at -696 ps on 9,533 endpoints, the row grant
loop at -837 ps).

The fix that stands is to place the ports inside 16 regions (column slice
by north or south band) in a first global placement pass, then to remove
the regions and let the second pass spread the piled cells. The place-and-
route tool treats every region type as a hard fence, so the regions are
taken away rather than softened. Total overflow varies by about a third
between nearly equal runs, so runs are compared on the middle cut.

Remaining misses
================

The middle cut is at 86% of M4 tracks against the plan's 75% (design
review R9). Row-bus nets are now the largest share across it (944 of 2,584
M4 nets in run 7). The remaining overflow lies in vertical channels at the
row-queue macro stacks of slices 2 to 5 and south of them, where the
macros block M1 to M4 under the column buses.

The worst placed paths of run 7 by unit are listed below; they are before
timing repair and without clock trees.

=======  =========  ==================================================
Worst    Endpoints  Path
=======  =========  ==================================================
-246 ps  502        row bus grant loop (port_grant to anchor and port_grant)
-190 ps  1          stream burst register to scan_out, a shift path timed in func
-170 ps  33         synchronized core reset to the stream gather groups
-151 ps  61         stream engine to the gather groups' eligibility
-146 ps  53         port order entry to the row lane data register
-144 ps  141        row grant to the row queue's copy register
-125 ps  12         row queue to the row list grant
-121 ps  12         sync wait table to the sync gather
-115 ps  135        synchronized core reset to the core ports
-96 ps   321        column bus grant loop
=======  =========  ==================================================

Not checked: timing after repair, clock trees, hold, routing beyond the
first global route, and the ``short`` revision at this size (its floorplan
passed the floorplan check on an early netlist only).
