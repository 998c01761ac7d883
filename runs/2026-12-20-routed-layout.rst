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

Routed netlist equivalence
==========================

``make equivalence-routed`` proves the final netlist equal to the RTL with
scan_en low and the scan outputs taken off both sides, after the tap and
fill instances are stripped from a copy of the netlist. It proved the
routed netlist of final-ci2 in 115 s and that of flow-841839a in about 2
minutes, at 4 threads. Its failing case, one AND2 in front of a scan flop
changed to an OR2, ends not equivalent after 1,112 s of the 1,800 s budget
(run equiv-routed-ci2). The proof leans on the hints of the same synthesis
run. Without them it gave no answer after 24 minutes.

Whole sign-off
==============

Run whole-841839a is ``signoff run signoff/cluster_hub.toml -j 4 --record``
on the layout of flow-841839a, with the configuration of commit 219d51e.
It had not ended when the session's time ran out: after 4 hours it had
judged the checks below, and routing, ir, clocks, sdc, constrained,
exceptions, goals and record were still to come, so it gave no verdict and
wrote no runs/signoff.csv. It was stopped there. A first whole run on the
layout of final-ci2 was stopped after 47 minutes, once its structure check
had failed on constant AXI fields and ignored management bits that the
configuration did not list yet (they are listed now, commit 219d51e).

The checks that it judged are listed below, in the order they ended.

============  =======  =================================
Check         Result   Items, time from the start
============  =======  =================================
frozen        N/A      the configuration freezes nothing
lock          PASS     2 of 2 items passed, 0 s
rebuilt       N/A      no [[rebuilt]] view is listed
size          PASS     2 of 2 items passed, 175 s
design        PASS     14 of 14 items passed, 175 s
antenna       N/A      the kit has no antenna rules
structure     PASS     7 of 7 items passed, 333 s
bench         PASS     12 of 12 items passed, 424 s
coverage      PASS     3 of 3 items passed, 993 s
equiv         PASS     6 of 6 items passed, 1234 s
rtl           PASS     6 of 6 items passed, 1242 s
lvs           PASS     7 of 7 items passed, 2472 s
placement     PASS     4 of 4 items passed, 4477 s
grid          PASS     7 of 7 items passed, 5148 s
gatesim       PASS     16 of 16 items passed, 6576 s
mutants       PASS     2 of 2 items passed, 8338 s
power         PASS     4 of 4 items passed, 9236 s
drc           FAIL     3 of 6 items passed, 10078 s
macros        PASS     15 of 15 items passed, 12419 s
parasitics    PASS     3 of 3 items passed, 13938 s
electrical    FAIL     6 of 13 items passed, 13938 s
slack         FAIL     38 of 42 items passed, 13968 s
corners       PASS     11 of 11 items passed, 13969 s
crossings     PASS     7 of 7 items passed, 14143 s
============  =======  =================================

The sign-off's own timing agrees with the flow's: the worst setup paths at
SS in func are the same core port inputs (core_in_type[141] into
push_mask[7] of port 35 at -26.2 ps, against -35.2 ps in the flow's
extraction). Its other misses have causes that the flow did not look at.

* Shift hold fails by up to 161.5 ps at 57 ends, paths from the Gray
  pointers of the stream buffer into the first stages of their
  synchronizers. The shift constraints time core_clk and mem_clk together,
  as one tester time base, and carry none of the crossing exceptions of
  the functional mode, so the difference of the two trees' latencies
  counts as hold. The shift constraints need the same crossing exceptions
  as the func mode.
* Slew at SS breaks the 320 ps limit at 121 pins, up to 481 ps, nearly all
  scan enable pins of scan flip-flops and the buffers of the scan_en net
  (14 pins at TT and FF). scan_en reaches the worst pins through ten
  repair inverters from the port, one of them INVx1, and the last (INVx2)
  drives 15 scan enable pins and a buffer, with 481 ps at the worst pin.
  The flow's functional timing holds scan_en at 0 by case analysis, which
  likely kept repair from mending its slew; that cause is not proved.
* 2,054 ports meet logic with no buffer between, since the flow puts no
  buffer on the ports.
* DRC, on 206 of the die's 1,026 windows: 281 markers of M6.W.2 (M6 wider
  than 640 nm in the vertical direction), 21 of V7.M7.EN.1 (V7 enclosure
  by M7) and 3 of V0.M1.AUX.3. The M6.W.2 markers read lie on the rows of
  the M8 straps (y = 56.70 and 67.50 um, 10.8 um apart) above the M5
  ladders, where the grid's via stacks from M5 to M8 put pads on M6 as
  tall as the 1.6 um straps; that cause is read from their places, not
  proved. 154,857 further markers in 19 rules that stock blocks
  break too are not judged. The check ended 168 minutes into the run, its
  deck windows sharing the 4 jobs with the other checks.
