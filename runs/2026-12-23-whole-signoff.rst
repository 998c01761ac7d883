==========================================
The whole sign-off of revision full, again
==========================================

Layout
======

Run flow-bf8478b is ``make final`` at 8 threads on commit bf8478b from
synthesis, in a new build. Synthesis wrote the same netlist as for
flow-42c1ebf, and the final DEF, the ECO stage's netlist and the final
netlist are the same byte for byte, so the run judged below is the layout
of flow-42c1ebf. Its ECO stage made 454 threshold swaps.

Run
===

Run whole-bf8478b is ``signoff run signoff/cluster_hub.toml -j 4
--record`` on that layout, from 22:17 to 03:04, 4 hours 47 minutes. Beside
it ran the short revision's layout and checks and its partial sign-off
runs (runs/2026-12-22-short-revision.rst), all at the lowest priority for
the out-of-memory killer; none was stopped. The main process of the run
held 22.4 GB at the largest of the readings taken.

=============  =======  ============================================================
Check          Result   Figures
=============  =======  ============================================================
lock, design   PASS     2 of 2, 14 of 14
bench          PASS     15 of 15; 0.9944 operands per lane and cycle, latency 5
structure      PASS     7 of 7
coverage       PASS     3 of 3
equiv, rtl     PASS     6 of 6, 7 of 7, with scan_en = 0; 1 of 233,232 compare
                        points rests on 20,000 random cycles
placement      PASS     4 of 4
lvs            PASS     7 of 7
power, grid    PASS     4 of 4, 7 of 7; 492.7 mW
gatesim        PASS     22 of 22
mutants        PASS     2 of 2; survivors 23 and 96, as before
crossings      PASS     7 of 7
drc            PASS     3 of 3, on 206 of the die's 1,026 windows
parasitics     PASS     3 of 3
electrical     PASS     13 of 13
slack          PASS     42 of 42; setup +5.2 ps at func SS, hold +1.1 ps at FF
corners        PASS     11 of 11
macros         PASS     15 of 15
ir             PASS     2 of 2; VDD 2.15% (15.1 mV)
routing        PASS     5 of 5
goals          PASS     2 of 2
size           OPEN     229,750 cells against 132,000 (row cluster_hub:size)
sdc,           OPEN     the audit session stopped at its 60-minute time-out in both
constrained,            modes, after about 1,450 of the 10,853 ports in func and
exceptions,             1,528 in shift (rows with reasons that start with 'tool:')
clocks
=============  =======  ============================================================

The verdict:

.. code-block:: text

   SIGNOFF OPEN cluster_hub (not signed off): 23 passed; open: size, clocks, sdc,
   constrained, exceptions; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every failing item is on the pending list, so the layout is not signed
off, and nothing failed that was not listed. runs/signoff.csv holds the
22 figures that the run wrote. The excerpt of the report is
excerpts/whole-bf8478b.txt.

Not run
=======

The whole sign-off of revision short. The audit of sdc, constrained,
exceptions and clocks to its end, which would need a patience of about 21,
some 7 hours a mode.
