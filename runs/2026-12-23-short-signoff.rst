==========================
Sign-off of revision short
==========================

Runs
====

Run whole-short-8da91ab is ``signoff run signoff/cluster_hub.toml -D
revision=short -j 4`` on commit 8da91ab and the layout of short-2f449ce,
started at 03:57 without --record. The machine was shut down at about
07:10, before the run ended, and its folder went with the machine, so
this run has no verdict and no report. The results below were read from
its log while it ran. The configuration then ran both revisions under the
one name cluster_hub.

The layout was built again from synthesis on commit 8da91ab (run
short-8da91ab), and its ECO stage made the same 80 threshold swaps and
read the same slack as short-2f449ce. Commit 887103e gives revision short
its own sign-off name, cluster_hub-short, and two runs with it judged the
checks that whole-short-8da91ab had not reached, side by side:

* rest-short-887103e: ``--only electrical,macros,routing,goals,record -j 3``
* audit-short-887103e: ``--only sdc,constrained,exceptions,clocks -j 2``

Results
=======

The table gives each check's result from the run named.

=============  =======  ====================  ======================================================
Check          Result   Run                   Figures
=============  =======  ====================  ======================================================
lock, design   PASS     whole-short-8da91ab   2 of 2, 14 of 14
bench          PASS     whole-short-8da91ab   15 of 15
coverage       PASS     whole-short-8da91ab   3 of 3
mutants        PASS     whole-short-8da91ab   2 of 2
structure      PASS     whole-short-8da91ab   7 of 7
equiv, rtl     PASS     whole-short-8da91ab   6 of 6, 6 of 6
gatesim        PASS     whole-short-8da91ab   22 of 22
crossings      PASS     whole-short-8da91ab   7 of 7
placement      PASS     whole-short-8da91ab   4 of 4
power, grid    PASS     whole-short-8da91ab   4 of 4, 7 of 7
drc            PASS     whole-short-8da91ab   3 of 3, on 184 of the die's 918 windows
lvs            PASS     whole-short-8da91ab   7 of 7
slack          PASS     whole-short-8da91ab   42 of 42
corners        PASS     whole-short-8da91ab   11 of 11
size           OPEN     whole-short-8da91ab   229,750 cells against 132,000, as for revision full
electrical     FAIL     whole-short-8da91ab   11 of 13; slew at SS in both modes at two reset tree
               OPEN     rest-short-887103e    buffer inputs, 0.3388 and 0.3275 ns against 0.32 ns
macros         PASS     rest-short-887103e    15 of 15
routing        PASS     rest-short-887103e    5 of 5
goals          ERROR    rest-short-887103e    the run measured no bench figure, since --only left
                                              the bench out
record         ERROR    rest-short-887103e    runs/signoff.csv has no row for cluster_hub-short
sdc,           OPEN     audit-short-887103e   the func audit session, from 10:18, stopped at its
constrained,                                  60-minute time-out with about 1,000 of the 10,853
exceptions,                                   ports reached; all four open on their rows that
clocks                                        start with 'tool:'
=============  =======  ====================  ======================================================

whole-short-8da91ab failed electrical, since signoff/pending had no row
for it then. The electrical lines of rest-short-887103e (the rest is in
excerpts/rest-short-887103e.txt):

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 8433 s
           fail slew/func/SS: 2 pins over; worst reset_tree209232/A 0.3388 ns (at most 0.32), reset_tree209217/A 0.3275 ns (at most 0.32)
           fail slew/shift/SS: 2 pins over; worst reset_tree209232/A 0.3388 ns (at most 0.32), reset_tree209217/A 0.3275 ns (at most 0.32)

The electrical miss
===================

The two pins are the inputs of the first two buffers of the core reset
tree, which flow/reset_tree.tcl builds in the place stage. Their net is
driven by the reset gate behind the synchronizer, a NAND2x2 (the largest
NAND2), placed at the middle of the tree's loads, and feeds only those
two buffers, at x = 120.6 and 377.8 um. The script keeps the net out of
later repairs. It has 302.6 um of routed wire on M5 to M7 in revision
short against 260.7 um in revision full, where the worst slew of the
check is 0.3008 ns elsewhere and the net passes. The repair is a strong
buffer beside the gate, so that the gate drives only a short stub.

Run reset-root-short is that repair, a BUFx16f beside the gate (scripts
on a side branch, not in main), taken through ``make final
REVISION=short`` at 4 threads. The place stage puts the root buffer on the two branches,
and detailed routing leaves no violation. The ECO stage ends at setup
-2.5 ps at SS after 405 threshold swaps, one end short, and hold +7.2 ps
at FF, against +4.8 ps after 80 swaps in short-8da91ab, so the placement
that the new buffer shifts costs setup elsewhere, and the next layout
needs that end mended too. Sign-off's electrical and slack checks on it
(run reset-root-short-so, ``--only electrical,slack -j 2``) were stopped
after func at SS, before a verdict: there the reset tree pins are not over
the limit (worst slew 0.290 ns at a hold cell), setup is +1.4 ps and
recovery +137.6 ps. The other corners and the shift mode were not reached.
An uncommitted timing script, which loads the design as the clock check
does, with the func constraints and the SS extraction, reads the slew at
the two pins as follows (about 10 ps above sign-off's figures on the same
layout):

======================  ==============  ================
Pin                     short-8da91ab   reset-root-short
======================  ==============  ================
reset_tree209232/A      348.5 ps        105.8 ps
reset_tree209217/A      337.2 ps        107.5 ps
reset_root209247/A      --              50.9 ps
======================  ==============  ================

Not run
=======

A whole run of revision short with --record, which would give the verdict
and write the figures that the record check compares. goals, which
reads the bench's figures that only a run with the bench measures.
Sign-off's electrical check on the layout with the root buffer beyond func at SS.
