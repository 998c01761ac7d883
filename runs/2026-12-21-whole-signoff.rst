==============================================
The whole sign-off of flow-b6ca859, and trials
==============================================

The layout again
================

Run flow-b6ca859 is ``make final`` on commit b6ca859, from synthesis, in a
new build. The builds of the earlier runs were gone, and commits e3d1cd8 and
dba258f, whose scripts b6ca859 holds, had not landed. Synthesis gave
227,427 cells, 73,894 of them registers, and the stages from synthesis to
the ECO stage took 19 minutes, the GDS merge 8 more. Every figure that the
stages print equals that of flow-e3d1cd8: 1,088 gcell edges of overflow
after the clock trees and 957 after the repair on the global routes, no
violation left by detailed routing, and on the extracted wires of the ECO
stage setup -5.6 ps (TNS -57.8 ps) at SS, hold +6.1 ps at FF and +18.9 ps
at SS, and shift hold +6.1 ps at 73,894 scan ends. The own checks of
flow-e3d1cd8 (runs/2026-12-21-scan-enable-tree.rst) were not run again on
it.

The whole sign-off
==================

Run whole-d1581eb (``signoff run signoff/cluster_hub.toml -j 8 --record``
on commit d1581eb and the layout of flow-b6ca859) started at 13:47, with
nothing else on the machine but a layout trial of 4 to 7 GB. Lock, design,
size, structure, bench, coverage, equiv, mutants and rtl passed. At 14:47
the out-of-memory killer stopped its main process (16.1 GB): beside it ran
a timing session (9.8 GB) and eight C++ compile jobs of the gate
simulation, 2.0 to 3.9 GB each (22 GB together). No layout run was going
on then. A whole run of this design therefore needs -j 4 at most.

Run whole2-d1581eb (the same command with -j 4, same commit and layout)
started at 15:00 with nothing else heavy on the machine. Its results when
the session had to end, 3 hours 40 minutes in:

=============  =======  =====================================================
Check          Result   Figures
=============  =======  =====================================================
lock           PASS     2 of 2
design, size   PASS     14 of 14, 2 of 2
bench          PASS     12 of 12
structure      PASS     7 of 7
coverage       PASS     3 of 3
equiv          PASS     6 of 6, with scan_en = 0
placement      PASS     4 of 4
grid           PASS     7 of 7
lvs            PASS     7 of 7
rtl            PASS     7 of 7; 1 of 231,840 compare points rests on 20,000
                        random cycles
crossings      PASS     7 of 7
macros         PASS     15 of 15
gatesim        PASS     16 of 16
mutants        PASS     2 of 2; survivors 23 and 96, as before
drc            OPEN     6 markers of V0.M1.AUX.3 (below), listed; 123,910
                        markers of 19 rules that stock blocks break too are
                        not judged
electrical     PASS     13 of 13, both modes at SS, TT and FF
parasitics     PASS     3 of 3
slack          OPEN     setup -1.8 ps at func SS, 4 of 151,932 endpoints,
                        4.2 ps in all, core port inputs (core_in_dest[219]
                        into push_mask[15] of port 36 the worst), listed
corners        PASS     11 of 11
routing        not      8 strips done, to x = 420.9 of 539.6 um: 409
               ended    markers (below)
power, ir,     not      not reached
clocks, sdc,   reached
constrained,
exceptions,
goals, record
=============  =======  =====================================================

The timing sessions, one at a time, each about 22 minutes:

=======  ======  ===========  ===========  ==========
Mode     Corner  Setup WNS    Hold WNS     Worst slew
=======  ======  ===========  ===========  ==========
func     SS      -1.8 ps      +18.7 ps     289.0 ps
func     TT      +90.9 ps     +14.8 ps     214.3 ps
func     FF      +131.6 ps    +5.7 ps      209.5 ps
shift    SS      +132.7 ps    +18.7 ps     289.0 ps
shift    TT      +319.9 ps    +14.8 ps     214.3 ps
shift    FF      +421.3 ps    +5.7 ps      209.5 ps
=======  ======  ===========  ===========  ==========

The scan_en tree, which broke the slew limit at 273 pins of flow-fb5a01b,
is within it in both modes at every corner, and electrical passes. The run
printed no verdict and wrote no runs/signoff.csv: at 18:36 its routing
check waited behind a single-threaded session of another check (22
minutes in), with the east 118.7 um of the die left, and power, IR drop, clocks, SDC,
constrained, exceptions, goals and record not started. The session's
landing time came first, and the run ended with the session.

The routing check's markers
---------------------------

The routing check runs the router's own rule check on the layout in
strips, with a grid of its own whose tiles are 17 um wide. Its 409 markers
in the first eight strips are end-of-line keep-out (224), metal spacing
(71), minimum width (42), end-of-line spacing (37) and corner spacing (35),
each naming a single net. Of the 409, 408 lie within 0.1 um of a line 2 um
either side of a bound of those 17 um tiles (x or y = 17 k +- 2 um), and
the last 0.12 um from one; markers placed at random would meet that band
about one time in twenty. The layout flow's detailed route, on its own
grid of 0.57 um gcells, reports no violation on the same layout. The
markers follow the check's tiles, not the layout, so the item is listed
with a reason that starts with 'tool:', and the flow's own check of the
router's report (``make check-route``, which fails both of its bad cases)
stands in.

Trials on the core port input paths
===================================

The worst setup paths on the extracted wires of flow-b6ca859 are core port
inputs, as before. On the worst, core_in_data[2915] into an operand entry
of port 45, the port buffer is a delay cell, HB2xp67, which drives 9.75 fF
with 227 ps of slew and takes 136.5 ps, followed by a hold cell of 143.5 ps.
The budget of such a path counts from the mean clock arrival: at SS the
launch side reads 457.5 ps of clock network delay, with the late derate,
and the capturing register 394.8 ps, with the early one, so that 62.7 ps
of the 680 ps period are lost between them. About 43 ps of that are the 5%
derates on an insertion delay of about 430 ps; the rest, about 20 ps, is
the register's place in the tree, within the 30 ps that the port registers
may lie from the mean. A shorter tree, within the 380 ps that the
specification allows, would give part of the derates back; that tree is
not built (signoff/pending, clock_insertion_delay).

Two trials of the layout flow were made beside the whole sign-off, from the
synthesized netlist of flow-b6ca859, with uncommitted scripts. Neither was
taken.

* margin-1: a setup margin of 10 ps in the setup repair and the hold repair
  on the global routes (the extracted wires had read 4.4 ps worse than the
  global routes after those repairs, -5.6 against -1.2 ps). The setup repair
  then resized 18,484 cells (13,838 without the margin) and ended at -22.9
  ps on the global routes, on core_out_credit[56] into out_credit[3] of
  port 28; overflow 1,058 gcell edges; detailed routing left no violation,
  and the ECO stage read setup -23.7 ps and hold +6.4 ps at FF. The margin
  made the repair worse, not better.
* ports-4: the port buffers held out of every hold repair's resizing by
  set_dont_touch (the trial ports-3 of flow-fb5a01b again, on the current
  scripts). After the clock stage it had 32,084 hold cells (30,762); on the
  global routes after their repair setup -0.4 ps (-1.2 ps), hold +4.6 ps at
  FF (+2.4 ps) and 1,061 gcell edges of overflow (957). Detailed routing
  left no violation, and on the extracted wires of the ECO stage setup read
  -6.3 ps (TNS -70.3 ps) and hold +4.4 ps at FF. Its worst path,
  core_in_type[155] into input_drop_service of port 38, has a plain buffer
  at the port but hold cells of 85.2 and 39.5 ps inside the port's logic.
  Setup was no better and the overflow grew, so it was not taken.

The layout trial ports-4 was stopped once in detailed routing, when the
machine had under 3 GB of memory left beside the whole sign-off, and its
route and ECO stages were run again from its global routes.

The V0.M1.AUX.3 markers
=======================

The DRC check of whole2-d1581eb counts 6 markers of V0.M1.AUX.3 ("V0
must exactly be the same width as M1 along the direction perpendicular to
the M1 length"), the first at (185.25, 141.35), (317.49, 165.10) and
(428.01, 95.98) um. Its window reports hold seven marker shapes of that
rule, inside four OAI21x1 cells (three of them in port 43, at y = 3 to 4.5
um), one OAI22x1, one AO22x1 and one OR2x2; which of them the check left
out was not read. Each shape is an 18 x 18 nm cut of the cell's
own V0, and at each the final DEF has an M1 wire of the router on or
beside the cut: a vertical wire across a pin's horizontal arm at the cut
(six shapes; at four of them the wire is 3 nm off the cut's centre and
the router added two 7 nm patches beside it), or two vertical wires that
touch the cut's two sides (the OAI22x1). On pin A2 of the OAI21x1
g_port[43].u_core_port._1597_, for instance, the router's wire at x =
234.549 um crosses the arm whose cut spans x = 234.537 to 234.555 um. The
M1 around the cut is then wider than the cut across the arm. The cells'
LEF views give their pins' M1 but not their V0, so the router can't see
the cut. Of the 2,385 M1 patches in the DEF, most lie away from such a
cut. Neither of the two mends in view has been tried: detailed routing
with M2 as its lowest layer, so that pins are reached by VIA12 alone, or
M1 keep-outs over the cells' input-pin cuts during detailed routing.
