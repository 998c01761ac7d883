======================================================
Routed layout, GDS and the whole sign-off (2026-12-20)
======================================================

The layout was taken from the route of ci2-a8a7a3c to a merged GDS, and the
flow was then changed where the route and the ECO stage showed a cause.
Timing is at SS for setup and FF for hold, with 5% derates and 10% on the
macros. Runs at 8 threads, on a machine shared with the sign-off runs.

ECO trials on the routed database
=================================

The route of ci2-a8a7a3c left 5 violations, none of them a short. Each way
of clearing them on the routed database made the route worse, as the table
below shows. The trials ran outside the make flow on that database.

=====================================================  ================  ===========
Trial                                                  Violations after  Wall time
=====================================================  ================  ===========
Cells within 1.5 um of each violation moved apart      15,465            2 min
(padding, every other cell locked), their nets'
wires destroyed, incremental global route, detailed
route
Incremental global route that changed nothing, then    91 after 4        stopped
a detailed route                                       passes, then 252
                                                       to 263
The tool's own repair of routed timing                 263 after 12 min  stopped
The tool's own mending of leftover markers             6                 26 s
=====================================================  ================  ===========

The router takes any new global route of a routed database badly: from the
first pass on it rips up and reroutes nets in the crowded gcells. So the
ECO stage no longer changes the layout. It writes the leftover violations
to ``eco_violations.rpt``, stops on a short, extracts both corners and
reports timing. The last timing repair moved to the global routes, before
detailed routing (regroute stage), which had repaired only at zero
overflow.

Violations by cell
==================

The 4 M1 corner spacing violations of ci2-a8a7a3c all sat on AOI221x1
cells, of which the netlist has 34. In a trial that let hold repair use
the delay cells HB1xp67 to HB4xp67, 73 of the 87 violations of the detailed
route were M1 corner spacing at HB4xp67 pins. AOI221x1 is now barred in
synthesis and layout, and HB4xp67 is left out of the delay cells.

Hold repair with delay cells
============================

Hold repair after the clock trees may use HB1xp67 to HB3xp67, and setup is
repaired again after it, then hold once more. The trial below (clock-hb) ran
on the placement of ci2-a8a7a3c with HB1xp67 to HB4xp67.

=====================================  ==============  ==============
Figure                                 ci2-a8a7a3c     clock-hb
=====================================  ==============  ==============
Hold cells after the clock stage       48,870          37,201
Setup WNS after the clock stage        -65.1 ps        +1.1 ps
Hold WNS at FF after the clock stage   +0.7 ps         +1.1 ps
Overflow after the tree                2,010 edges     1,731 edges
Setup WNS on the global routes         -75.2 ps        -24.0 ps, 0.0 ps
                                                       after repair
Hold WNS at FF on the global routes    -12.4 ps        -17.9 ps, +0.8 ps
                                                       after repair
Detailed route violations              5               87
=====================================  ==============  ==============

Run flow-841839a
================

``make final`` on commit 841839a, from synthesis (AOI221x1 barred) through
the GDS merge, gave the figures below. The detailed route took 19 minutes
and 31 rounds, against 9 for ci2-a8a7a3c, so the CI limit of the route step
went from 18 to 25 minutes.

=====================================  ==============  ==============
Figure                                 ci2-a8a7a3c     flow-841839a
                                       (final-ci2)
=====================================  ==============  ==============
Setup WNS after the clock stage        -65.1 ps        -41.2 ps
Hold cells after the clock stage       48,870          46,061
Overflow after the tree                2,010 edges     1,926 edges
Setup WNS on the global routes         -75.2 ps        -32.7 ps after
                                                       repair
Hold WNS at FF on the global routes    -12.4 ps        +1.8 ps after
                                                       repair
Detailed route violations              5               1 (V4 cut
                                                       spacing)
Setup WNS, TNS on extracted wires      -62.6 ps,       -35.2 ps,
                                       -1,181 ps       -226 ps
Hold WNS at FF on extracted wires      -5.2 ps         +4.5 ps
Shift hold on extracted wires          -4.3 ps         +4.9 ps
Fill cells                             1,270,765       1,257,603
=====================================  ==============  ==============

The setup misses on the extracted wires are all core port inputs into the
input buffer entries (core_in_type into input_drop_service and push_mask,
core_out_credit into out_credit). Their paths carry hold cells for the 0
ps minimum input delay at the mean clock arrival, and some capture
registers are clocked up to 55 ps before that mean. The one violation left
is a V4 cut spacing over the stream buffer macro at x = 530 um, where the
router reports that violations at obstructions and supply wires do not
move.

final-ci2 is the route of ci2-a8a7a3c taken through the ECO and final
stages of commit 67294d5, outside the make flow: fill of every flavor,
extraction, final netlist and DEF, and the GDS merge (551 MB, 10 minutes).
