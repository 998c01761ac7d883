=====================================================================
The whole sign-off's verdict, routing above M1 and threshold swaps
=====================================================================

The whole sign-off of flow-b6ca859
==================================

Run whole-b36a6ea is ``signoff run signoff/cluster_hub.toml -j 4
--record`` on commit b36a6ea, from a clean clone whose build is that of
flow-b6ca859, started at 19:27 as the session's first step. Layout trials,
the new build of flow-6692e35 and three ``--only`` runs went on beside it,
each under a raised out-of-memory score so that the kernel would stop them
first; it stopped two of them (drc of trial m2-1 and rest-6692e35), and
the whole run was not touched. Its results:

=============  =======  =====================================================
Check          Result   Figures
=============  =======  =====================================================
lock           PASS     2 of 2
design, size   PASS     14 of 14, 2 of 2
structure      PASS     7 of 7
bench          PASS     12 of 12
coverage       PASS     3 of 3
equiv          PASS     6 of 6, with scan_en = 0
placement      PASS     4 of 4
rtl            PASS     7 of 7
lvs            PASS     7 of 7
gatesim        PASS     16 of 16
crossings      PASS     7 of 7
power          PASS     4 of 4 (464 mW in the IR check's model)
grid           PASS     7 of 7
mutants        PASS     2 of 2; survivors 23 and 96, as before
drc            OPEN     6 markers of V0.M1.AUX.3, listed (the layout of
                        flow-6692e35 has none, below)
electrical     PASS     13 of 13
parasitics     PASS     3 of 3
slack          OPEN     setup -1.8 ps at func SS, 4 of 151,932 endpoints,
                        listed (flow-6692e35 meets it, below)
corners        PASS     11 of 11
ir             FAIL     VDD 7.91% (55.4 mV), VSS 4.40% (30.8 mV), against 3%
sdc,           ERROR    the shared audit session stopped at its 60-minute
exceptions,             time-out (below)
constrained,
clocks
macros         PASS     15 of 15
routing        PASS     5 of 5 (its first pass on 17 um tiles, then a
                        second on 21 um tiles)
goals          PASS     2 of 2
levels,        N/A      no hardened block, no [[fault]]; record wrote 22
faults,                 figures to runs/signoff.csv
record
=============  =======  =====================================================

The run ended at 00:24 after 17,788 s with ``SIGNOFF FAIL cluster_hub
(not signed off): 21 passed; failed: ir, clocks, sdc, constrained,
exceptions; open: drc, slack``, and wrote runs/signoff.csv (committed with
this record; excerpt in runs/excerpts/whole-b36a6ea.txt). Every miss is
now listed in signoff/pending with its figure. It is the first whole run
of this design to reach a verdict.

The routing check passed. It now checks the layout a second time on tiles
of 21 um after its pass on tiles of 17 um, and notes that nothing fails
under the pending row cluster_hub:routing, whose reason was the markers on
the lines of its 17 um tiles (runs/2026-12-21-whole-signoff.rst); the row
is removed.

The worst setup and hold slack of each of the six timing sessions equal
those of whole2-d1581eb (table in runs/2026-12-21-whole-signoff.rst).

Static IR drop
--------------

The IR check is new in this run: no earlier run reached it. With the
supplies ideal at the 25 pin shapes of each net on M9, VDD drops 55.4 mV
(7.91%) at the supply pin of g_bus[13]'s upper queue macro (x = 373.6 um,
y = 105.7 um), and the upper queue macros of 11 buses in the middle band
lie below 0.66 V; in the logic the drop reaches 5.7% near x = 295 um, y =
69 um. VSS rises 30.8 mV (4.40%) in the short rows beside the same macro
(macro_clock_buffer_16 and its neighbours, x = 378 to 379 um). 1,499 VDD
and 910 VSS terminals of 1,601,912 lie beyond 3%. The grid climbs from the
M1 and M2 rails through M5 ladders 21.6 um apart, and over the macros
through M5 straps of 0.12 um on their M4 pins, to the M8 and M9 straps,
with the stacks from M5 to M8 held to six rows of cuts. Which of these
carries the drop was not analysed in this session. flow-6692e35 keeps
the grid, so the miss stands for it too (signoff/pending, cluster_hub:ir).

The audit of the constraints
----------------------------

sdc, constrained, exceptions and clocks share one timing session a mode
that audits the constraints port by port. Both sessions, single-threaded,
ran to sign-off's time-out of 60 minutes (20 minutes times the patience of
3 that the run applies) and were stopped: shift from 21:59 to 22:58 with
1,635 of the design's 10,853 ports done, func from 23:03 to 00:03 with
1,622. At about 27 ports a minute a mode would need about 6.7 hours, and
the two, run one after the other as here, more than a session's 8 hours.
The four checks ended in an error ("openroad had not finished after 60
minutes"). The session's log repeats STA-1010 ("No common period was found
between clocks core_clk and mem_clk", 680 and 909 ps); whether that slows
the audit was not looked into. The checks are listed with reasons that
start with 'tool:'; sign-off's early mode (``make early``, in CI) passes
sdc, constrained and exceptions on the placed design with the same
constraints, and the project's clock check (``make check-clock``) stands
in for clocks.

No wires on M1
==============

On the layouts of flow-fb5a01b and flow-b6ca859 sign-off's DRC found 6
markers of V0.M1.AUX.3 in the 206 windows that it draws (runs whole-5e70e34,
whole2-d1581eb and whole-b36a6ea): in each, a router wire on M1 crossed or
touched an input pin's arm at the cell's own V0, which the cells' LEF views
leave out. The detailed route of the layout flow drew 58,758 wires and
2,385 patches on M1 on flow-b6ca859 (counted in its final DEF), besides
the M1 enclosures of its V1 cuts.

Commit 6692e35 makes M2 the lowest routing layer of the detailed route (the
global route already used M2 to M7), so that the router reaches the cells'
M1 pins through V1 alone and draws no M1 wire of its own. In the final DEF
of flow-6692e35 (below) the only M1 shapes of signal nets are the V1
cuts' enclosures. Trial m2-1 ran the route and ECO stages with that
setting, on uncommitted scripts, from the regroute database of
flow-b6ca859: the detailed route left no violation and took 110 s at 4
threads (150 s with M1 at 8 threads in flow-b6ca859), and setup on the
extracted wires read -6.5 ps at SS against -5.6 ps, hold +7.3 ps at FF.

Threshold swaps in the ECO stage
================================

The worst setup paths on the extracted wires are core port inputs whose
paths carry hold cells (runs/2026-12-21-whole-signoff.rst). The ECO stage
now repairs them on the routed database by threshold swaps alone
(flow/vt_swap.tcl): a cell and its twin of another flavor have the same
outline and pins, so a swap needs no new wire. For each end under a setup
margin of 5 ps, cell by cell along the path from the launching register
or port, the script swaps a combinational cell to its next faster flavor
(regular to low, low to super-low threshold) and keeps the swap only
where the end gains setup slack and the worst hold slack through the cell
stays at the 10 ps hold margin, or where it was if lower. Registers, clock
gates and macros are not swapped, so no clock arrival and no scan path
through a register changes. The script takes each cell's master, place,
orientation and nets before and after, and stops the stage on any change
but a swap to a twin of the same drawing.

The place-and-route tool's own setup repair, limited to threshold swaps,
was tried first on the route of m2-1 and not used: it changed an INVx1 into
an INVxp33, whose input pin has another shape, and its hold repair after
the swaps put in 6 hold buffers and cut the wires of 5 nets. The script's
check stopped the stage both times ("which is no threshold swap", "the
repair changed the cell count from 324845 to 324851"; excerpts in
tools/excerpts/eco-flow-6692e35.txt). A first version of the check also
compared the masters' implant layers and so refused a true swap
(OAI22x1 from R to L); implant layers, which tell the flavors apart, are
now left out of the comparison. ``make
test-vt-swap`` (in CI) runs the check on a small netlist: it accepts a swap
to a twin and refuses another cell size, a moved cell and an added cell.

Run flow-6692e35
----------------

``make final`` on commit 6692e35 from synthesis, in a new build, 20
minutes to the GDS at 8 threads beside the whole sign-off. Every stage up
to the global route after the repair equals flow-b6ca859 (957 gcell edges
of overflow, setup -1.2 ps there). Detailed routing left no violation in
51 s. The ECO stage kept 129 swaps (90 regular to low, 39 low to
super-low; 33 of them hold cells on the port input paths) in six rounds:

======  ====================  ===========  ====================
Round   Ends under 5 ps       Swaps kept   Worst setup after
======  ====================  ===========  ====================
1       108                   123          -1.9 ps
2       2                     2            -0.6 ps
3       1                     1            -0.6 ps
4       1                     1            +1.0 ps
5       1                     2            +4.6 ps
6       1                     0            +4.6 ps
======  ====================  ===========  ====================

On the extracted wires of the ECO and final stages: setup +4.7 ps at SS
(TNS 0), hold +7.3 ps at FF and +19.4 ps at SS, and shift hold +8.2 ps at
73,894 scan ends, none failing; 313,607 cells, 11,194 taps, 1,277,067 fill
cells and 44 macros. The own checks on it: ``make check-route`` (no
violation) and ``make check-slack`` pass, and both fail their bad cases;
the SLVT share of the final layout is 15.0% of the cells (``make
check-slvt CHECK_STAGE=final``; 12.5% after the clock stage); ``make
equivalence-routed`` on its final netlist: EQUIVALENT with scan_en low,
53 s for the make target.

DRC on flow-6692e35
-------------------

Run drc-6692e35 is ``signoff run signoff/cluster_hub.toml --only drc -j 4``
on commit 6692e35 and the layout of flow-6692e35, beside the whole
sign-off, 1,995 s. On the same 206 windows no V0.M1.AUX.3 marker and no
marker of any judged rule is left. Its only failing item is sign-off's
demand that the pending row cluster_hub:drc be removed, since nothing
fails under it any longer; the row is removed. 125,874 markers of 17
rules that stock blocks break too are not judged (123,910 of 19 rules on
flow-b6ca859).

Timing on flow-6692e35
----------------------

Run slack-6692e35 is ``signoff run signoff/cluster_hub.toml --only slack
-j 2`` on commit 6692e35 and the layout of flow-6692e35, beside the whole
sign-off, 4,231 s. Every timing item passes; its only failing item is the
demand that the pending row cluster_hub:slack be removed, and the row is
removed. The worst slack of each timing session:

=======  ======  ===========  ===========
Mode     Corner  Setup WNS    Hold WNS
=======  ======  ===========  ===========
func     SS      +6.8 ps      +18.7 ps
func     TT      +92.0 ps     +15.3 ps
func     FF      +132.5 ps    +6.9 ps
shift    SS      +133.5 ps    +18.7 ps
shift    TT      +320.5 ps    +15.3 ps
shift    FF      +422.1 ps    +6.9 ps
=======  ======  ===========  ===========

Against flow-b6ca859 in whole-b36a6ea, setup at func SS gains 8.6 ps
(-1.8 to +6.8 ps) and hold at FF 1.2 ps (+5.7 to +6.9 ps). Sign-off reads
setup 2.1 ps better than the flow's own extraction (+4.7 ps). A run of
routing, IR drop, clocks, power and goals on this layout beside the whole
sign-off (rest-6692e35) was stopped by the out-of-memory killer after 20
minutes, with no result; no whole sign-off has run on it.
