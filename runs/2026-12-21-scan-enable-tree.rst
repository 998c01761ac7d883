===========================================================
The scan_en tree, and the third whole sign-off (2026-12-21)
===========================================================

The whole sign-off of flow-fb5a01b (run whole-5e70e34) failed electrical on
the slew of the scan_en tree and left DRC open on one rule and the routing
check unjudged. This record traces the slew miss to its cause, gives the
fix and the runs that judged it, reads the cause of the DRC markers, and
gives the whole sign-off of the new layout. Timing is at SS for setup and
FF for hold, with 5% derates and 10% on the macros. Layout runs at 8
threads.

scan_en slew (electrical)
=========================

Cause: whole-5e70e34 read 766.6 ps of slew against 320 ps at SS at 273
pins: 215 scan enable pins of the operand buses' lane registers and 58 pins
of the scan_en tree's buffers. In a timing session on the routed database
of flow-fb5a01b with scan_en free, the worst pin hung on a BUFx5 that drove
32 scan enable pins spread from x = 131 um to x = 351 um, 61.8 fF of wire,
at the end of fourteen buffers and inverters from the port.

Two things let the tree grow so:

* The stage reports held scan_en at 0, as the functional constraints do,
  so no report of the flow showed the tree.
* The wire estimate leaves out the wires of nets under a constant. Freeing
  scan_en does not bring them back until the estimate is made again. In a
  timing session on the clock database of flow-fb5a01b, the scan enable
  pins read at most 265.8 ps of slew right after unset_case_analysis, and
  611.9 ps, at 234 pins over 320 ps, after a new estimate. repair_design
  found no slew miss before the new estimate; after it, it added 95
  buffers and left 303.1 ps. Placement's repair of the tree ran on an
  estimate made while scan_en was held at 0, so it saw the pins of the
  tree but not its wires, and hold repair and later moves added to it.

Fix (020aedd, on main as 4f30a09): every stage also writes an electrical report with scan_en
free (``*_electrical_scan_free.rpt``), with a new estimate on estimated
wires. Fix (e3d1cd8, on main as b6ca859): on the global routes, after setup repair and before
the last hold repair, the electrical repair runs once more with scan_en
free and a new estimate (``repair_design_scan_free`` in flow/repair.tcl).

Runs
----

* scanfree-1 (scripts of a side branch, not committed to main): the same
  repair also at the clock stage, and a new estimate before placement's
  repair. Placement then found 113 slew and 12 load misses (50 and 8
  before) and added 646 buffers (487). After the clock stage setup was
  -1.3 ps (-36.9 ps in flow-fb5a01b) with 23,673 hold cells (30,762), but
  the overflow after the repair on the global routes was 1,080 gcell edges
  (948), and detailed routing left 14 violations in three knots: M6 and M7
  shorts at (311.6, 57.6) um, end-of-line and short markers on M4 and M5 at
  the pins of the east read buffer stack (x = 530.0 um), and M2 spacing
  against the west edge of a sync SRAM at (1.07, 56.4) um. A second call
  of the router on that result ran 25 rounds and left the same 14,
  reporting pins walled in. The ECO stage refuses a layout with shorts, so
  the run stopped there.
* flow-e3d1cd8 (``make final`` on commit e3d1cd8 from the synthesized
  netlist of ci-cbb37fa, the same inputs as flow-fb5a01b): the repair on
  the global routes alone. The stages up to the clock stage give the same
  figures as flow-fb5a01b. The repair found 33 slew and 2 load misses
  with scan_en free, resized 212 cells and added 261 buffers. Beside the
  whole sign-off, the stages took about 20 minutes to the final database
  and the GDS merge 8 more.
  An earlier run of the same scripts, with a second router call in the
  route stage that did not run since the first left no violation, wrote
  the same route database byte for byte, so the ECO and final stages were
  not run again.
* scanfree-3 (scripts not committed): flow-e3d1cd8 with a slew margin of
  20% in that repair. On the extracted wires of its ECO stage one scan
  enable pin read 335.2 ps, against none over 320 ps in flow-e3d1cd8: the
  margin on the global routes did not carry to the routed wires. Its ECO
  stage could not write its database when the disk filled (below), and it
  was not taken.

=========================================  ==============  ==============  ==============
Figure                                     flow-fb5a01b    scanfree-1      flow-e3d1cd8
=========================================  ==============  ==============  ==============
Hold cells after the clock stage           30,762          23,673          30,762
Setup WNS after the clock stage            -36.9 ps        -1.3 ps         -36.9 ps
Pins over 320 ps, scan_en free, after the  not reported    0               289
clock stage
Overflow after the clock trees             1,088           1,217           1,088
Overflow after the repair on global        948             1,080           957
routes
Setup WNS on the global routes             -0.3 ps         -5.0 ps         -1.2 ps
Violations left by detailed routing        0               14              0
Detailed route, wall                       4.9 min         5.6 min         3.5 min
Setup WNS on the extracted wires           -7.8 ps         not extracted   -5.6 ps
Setup TNS on the extracted wires           -77.0 ps        not extracted   -57.8 ps
Hold WNS at FF on the extracted wires      +5.2 ps         not extracted   +6.1 ps
Shift hold WNS (scan_en free)              +5.9 ps         not extracted   +6.1 ps
Worst scan enable slew, extracted, SS      890.7 ps        not extracted   294.8 ps
Hold cells in the routed netlist           40,275          not read        40,293
Area after routing                         58,397 um2      not read        58,425 um2
=========================================  ==============  ==============  ==============

The worst scan enable slews are read in a timing session on each routed
database with both extracted corners and scan_en free; sign-off read 766.6
ps at worst on flow-fb5a01b, where that session reads 798.2 ps at the same
pin and 890.7 ps at another. The worst setup paths of flow-e3d1cd8 are the
core port inputs of flow-fb5a01b (core_in_data[2915] into an operand entry
of port 45 at -5.6 ps, core_in_dest[233] into push_mask of port 38,
core_in_type into input_drop_service). The one slew miss on its global
routes with scan_en free is the reset tree's buffer reset_tree191719 (322.8
ps), which the flow keeps out of repair; on the extracted wires no pin is
over.

Own checks of flow-e3d1cd8, each run with ``make`` in its build:
check-route (no violation) and test-check-route, check-slack (-5.6 ps,
listed) and test-check-slack, check-utilization (55.5%, limit 56%) and
its failing case, check-slvt (12.5%, limit 35%) and its failing case,
check-floorplan and test-check-floorplan pass; check-clock gives the
figures of flow-fb5a01b (insertion 539.0 ps at SS and 409.7 ps at FF, a
listed miss; skew 40.2 and 47.2 ps; port registers within 19.1 and 23.0
ps), and test-check-clock fails its late register as it must. scan-shift
passes (80 chains, 73,894 cells, every chain shifts its pattern) and
test-scan-shift fails on swapped and on cut links. equivalence-routed
(run equiv-routed-e3d1cd8): EQUIVALENT with scan_en low, 119 s. ``make
picture`` drew doc/images/cluster_hub_final.png from it. These checks ran
after the disk was cleared (below); the first try of the last five ended
on the full disk and was run again.

DRC: V0.M1.AUX.3
================

The six markers of whole-5e70e34 (and of whole-659304d, at the same
places) lie in five OAI21x1_ASAP7_75t_R cells and one OAI22x1, each
240 nm from the cell's west edge, half a row up, where the cell has a V0
under its pin. Read from the routed DEF of flow-fb5a01b, the router drew
at each of them two M1 patches 7 nm wide beside the pin's M1 (``RECT ( -16
28 -9 47 )`` and ``RECT ( -16 -11 -9 10 )`` from the via point), which
make M1 wider than the V0 there. The routed DEF holds 1,087 such M1
patches; only these six sit over a V0 of the cell. No fix has been tried:
taking the patches out may open the notches that they fill.

The first whole run of the session
==================================

Run whole-659304d (``signoff run signoff/cluster_hub.toml -j 10 --record``
on commit 659304d and the layout of flow-fb5a01b) started at 07:12. It
passed lock, design, size, structure, bench, coverage, equiv, mutants, rtl
and gatesim, and gave DRC open on the six V0.M1.AUX.3 markers, in 87
minutes. At about 09:40 the machine's disk filled with the builds of
earlier runs, and the run ended without a verdict, as did own checks and
the ECO stage of scanfree-3 that were running. The old builds were
deleted. The flow-e3d1cd8 layout was ready by then, so the whole sign-off
was started again on it rather than on flow-fb5a01b.

The short revision
==================

Run short-e3d1cd8 is ``make final REVISION=short`` on the scripts of commit
e3d1cd8 and the synthesized netlist of flow-e3d1cd8, the first run of the
short revision at full size, made beside the whole sign-off. Its core is
537.4 x 166.3 um (12.96 um less than the full revision's), and placement
ended at 60% of it. After the clock stage setup was -0.1 ps and hold +5.0
ps at FF on placement estimates. The global route after the trees
overflowed by 2,309 gcell edges, and by 2,198 after the repair on the
global routes, where setup read -18.3 ps. Detailed routing stopped after 7
rounds and 12.9 minutes with 14 violations, 10 of them shorts: on M4 at the
south corners of two west SRAMs that face each other across a channel (x =
10.0 and 26.8 um, y = 97.2 um), M6 knots near x = 297 um, and single ones
at x = 233, 341, 465 and 530 um. The ECO stage refuses a layout with
shorts, so it was not extracted, merged or judged. The short revision is
therefore not routable clean yet (signoff/pending, short_revision).

The whole sign-off of flow-e3d1cd8
==================================

Run whole-dba258f (``signoff run signoff/cluster_hub.toml -j 12 --record``
on commit dba258f, whose layout scripts are those of e3d1cd8, and the
layout of flow-e3d1cd8) started at 09:47. In its first 19 minutes lock,
design, size, structure, bench, coverage, mutants, equiv and placement
passed. At about 10:37 the kernel's out-of-memory killer stopped the run's
main process (20.8 GB), when 43.7 GB of the machine's 47 GB were in use,
mostly by that process, the run's compile jobs and a timing session; the
short revision's layout run beside it had ended seven minutes before. No
verdict and no runs/signoff.csv were written. The one timing session that
had finished, shift at FF, read on sign-off's own extraction: worst slew
209.5 ps against 320 ps (whole-5e70e34 read 712.9 ps at 62 pins there),
worst load 13.6 fF against 23.0 fF, setup +421.3 ps and hold +5.7 ps.

At -j 12 the run started several compile and timing jobs at once, where
-j 8 had run its six timing sessions one after another. A whole run of
this design needs -j 8 or less and nothing else on the machine, and about
four hours.

Electrical and slack alone
--------------------------

Run only4-dba258f (``signoff run signoff/cluster_hub.toml -j 4 --only
electrical,slack`` on commit dba258f and the layout of flow-e3d1cd8)
started at 11:17. Its extraction took 7 minutes. Its six timing sessions
ran one at a time, about 26 minutes each, as they had at -j 2 (a first
start at -j 2 was stopped after 22 minutes for this one), so the run could
not end in the session and printed no verdict. The reports of the sessions
that had finished, read from its timing folder, with the shift session at
FF of whole-dba258f:

=======  ======  ===========  ===========  ==========  ================
Mode     Corner  Setup WNS    Hold WNS     Worst slew  Run
=======  ======  ===========  ===========  ==========  ================
func     TT      +90.9 ps     +14.8 ps     214.3 ps    only4-dba258f
func     SS      -1.8 ps      +18.7 ps     289.0 ps    only4-dba258f
func     FF      +131.6 ps    +5.7 ps      209.5 ps    only4-dba258f
shift    FF      +421.3 ps    +5.7 ps      209.5 ps    whole-dba258f
=======  ======  ===========  ===========  ==========  ================

At func SS four paths of the report miss setup: core_in_dest[219] into
push_mask[15] of port 36 by 1.8 ps, core_in_type[183] into
input_drop_service and service_valid[0] of port 45, and core_in_type[20]
into input_drop_service of port 5. whole-5e70e34 read -2.3 ps at the
first of these on flow-fb5a01b. No pin in these sessions is over the slew
limit: the worst is the test enable of a clock gate in the stream unit at
289.0 ps at func SS, where whole-5e70e34 read 766.6 ps at 273 pins. The
sessions of shift at SS and TT had not ended by the session's end, so
sign-off's verdict on electrical and slack for this layout is still to
come.
