=====================================================
Placement timing and congestion closure (2026-12-20)
=====================================================

These runs took the placed design from WNS -246 ps and 22,218 tracks of
global route overflow (place-release) to the figures of the milestone. All
are ``make place`` (floorplan, placement with repair, first global route)
at 8 threads, revision ``full``, LANES = 1, timed at SS with ideal clocks,
5% derates and 10% on the macros. Runs marked "none" were made on a working
copy whose RTL or flow was not yet committed in that form.

Runs
====

The runs below are listed in the order they were made.

==============  ========  ==========================================  =========  ===========  ==========  ===========
Run             Commit    Change                                      WNS ps     TNS ps       Overflow    Middle cut
                                                                                                          M4 / M6
==============  ========  ==========================================  =========  ===========  ==========  ===========
place-release   9187ba4   reference, no setup repair at placement     -246       -98,336      22,218      86% / 75%
place-repair    none      setup repair at placement, scan ports       -183       -41,505      21,576      86% / 73%
                          given the whole cycle
place-merge-0   none      as place-repair, operands merged toward     -94        -14,665      56          44% / 40%
                          each bus in a tree of port pairs
place-merge-1   none      the first timing fixes of the RTL (bus      -461       -21,905      1,428       56% / 50%
                          request copy, reset copies in each unit)
                          with the merge tree
place-tree-0    none      first reset tree, built before repair       -366       -16,534      not read    46% / 44%
place-5dfd6ce   5dfd6ce   reset tree after repair, kept out of        -47.5      -388         1,153       49% / 42%
                          later repairs
place-rows      none      each row's ports in a layer of its own      -69.2      -811         1,534       58% / 50%
                          within the port band (rejected)
place-cedb681   cedb681   stream heads' targets kept in flops         -153.5     -8,122       1,475       51% / 46%
place-ff158db   ff158db   each gather group with its own copy of      -49.7      -585         1,773       54% / 47%
                          the engine state
place-087c1db   087c1db   bus window in flops, each bus with its      -58.3      -1,051       1,526       55% / 46%
                          own copy of the settings
place-006385e   006385e   no full adder cells in synthesis or         -34.1      -364         1,756       54% / 45%
                          repair
==============  ========  ==========================================  =========  ===========  ==========  ===========

Causes and fixes
================

Operand merge tree. Each bus ORed the operands of its eight ports in one
place, so every port's 66-bit operand crossed the block to the bus logic on
its own. In place-repair 3,144 nets crossed the line x = 232 um in the
south half alone, 613 of them port to bus and 570 the buses' own nets
spread along the rows. The granted operand now merges in kept stages, a
pair of neighbouring ports, then halves, then the lane input, and
placement puts each stage between the ports it serves. Overflow fell from
21,576 to 56 tracks and the middle cut from 86% to 44% of the M4 tracks.

Reset tree. The first RTL timing fixes gave every unit its own registered
copy of the core reset, so the synchronizer drives 99 asynchronous clears
spread over the core. Buffered for slew, that net became one chain of 25
buffers from the west end to the east end, and the recovery check missed by
461 ps (place-merge-1); setup repair does not touch it. The first tree,
built before repair, was taken apart by the repair and missed by 366 ps.
The placement stage now removes the chain after repair, moves the
synchronizer to the middle of the copies, splits them in halves with a
BUFx12f in the middle of each down to groups of 8 or 40 um, and keeps the
tree out of later repairs. The farthest copy's clear then arrives 542 ps
after the clock edge in place-5dfd6ce, 124 ps inside the check.

Port rows. place-rows held each row's ports in a quarter of the port band
in the first placement pass, so that the four row buses of a band would not
run their merge trees at one depth. Overflow, middle cut and WNS all got
worse, and the change was not kept.

Stream paths. With the bus and reset paths closed, the worst paths of
place-5dfd6ce ran from the stream engines' queue heads into the delivery's
eligibility (-47.5 ps). Commit cedb681 keeps the heads' targets decoded in
flops, but its placement put engine 3's state far from the western gather
groups and missed by 153.5 ps on that single-cycle path of about 450 um.
Each gather group now keeps its own registered copy of the engine state.

Settings and full adders. place-ff158db missed by 49.7 ps on the
management unit's DIVERT_CYCLES register, which fed the stall compare of all
16 buses in one cycle; each bus now keeps its own copy of the settings. The
next placement, place-087c1db, missed by 58.3 ps from a bus grant to a
port's credit counter, which synthesis had built from four FAx1 full adders
of 75 to 120 ps each. With the full adder kept out of synthesis and repair,
place-006385e reaches -34.1 ps (TNS -364 ps) on the bus grant loop into
data_grant, the goal of -34 ps within 0.2 ps. Between nearly equal netlists
the worst slack moves by about 20 ps, so this figure is not a margin.

The figures of place-006385e are listed below.

================================  ========================================
Figure                            place-006385e
================================  ========================================
Synthesized cells                 227,735, with 73,894 flops and 2,971
                                  clock gates
Placed cells                      257,928 and 11,194 taps, 44 macros
Core                              537.8 x 179.3 um, 55% utilization
SLVT share                        13.5% of the placed cells
Setup at SS, core_clk             WNS -34.1 ps, TNS -364 ps
Global route overflow             1,756 tracks
Middle cut                        54% of M4 and 45% of M6 tracks
Farthest core reset copy          542 ps after the clock edge, recovery
                                  met by 124 ps (place-5dfd6ce)
================================  ========================================

Not checked here: timing after clock trees and on routed wires, hold, and
the ``short`` revision.
