=========================================
The first routed layout of revision short
=========================================

Detailed routing from an overflow of 5,465 edges
================================================

Run short-42c1ebf (``make final REVISION=short`` on commit 42c1ebf) ended
at the route stage, which refused its global route: 5,465 gcell edges over
capacity after the clock trees, over the limit of 3,000, so the regroute
stage had also left out its repair of the global routes (setup -106.5 ps at
SS and hold -19.4 ps at FF on them). Nearly all of the overflow is
horizontal (5,359 edges), on M4 and M6, in the same bands as revision
full's 2,161 edges but about twice as dense.

Run shortroute-exp ran the route stage on that regroute database at
4 threads, with the limit raised in a scratch copy of the settings. Detailed routing took 4 minutes and left 4 violations, all on M4
at y = 97.2 um, the seam of the sync object table's two west stacks, where
the upper and the lower macro of each stack abut in revision short:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:u_sync_manager.u_table._003_ inst:u_sync_manager.u_table.g_bank\[1\].u_sram.u_macro
       bbox = (9.9860, 97.2000) - (10.0100, 97.2480) on Layer M4
   violation type: Short
       srcs: net:u_sync_manager.u_table._071_ inst:u_sync_manager.u_table.g_bank\[2\].u_sram.u_macro
       bbox = (26.7840, 97.2000) - (26.8570, 97.2480) on Layer M4

The pins at the corner of one macro lie against the other macro's
obstruction, so the router cannot leave them on M4 without breaking the
spacing to it. The rest of the overflow was cleared. Revision full keeps
the height cut between its stacked macros and never met this.

Fix
===

Commit 2f449ce keeps two halos (2 x 1.08 um) between the macros of a stack
in revision short. The lower macros then stand 2.16 um nearer the south
edge than in revision full, and no cell fits between the two halos. The
route stage now starts from up to 6,000 overflow edges, since detailed
routing cleared 5,072. Revision full is unchanged: its floorplan places the
macros as before, and 2,161 edges are within both limits.

Run short-2f449ce is ``make final REVISION=short`` at 4 threads with the
layout scripts of commit 2f449ce, from the synthesized netlist of main
(which synthesis reproduces bit for bit on commit bf8478b). It was made
once from a working copy that differed from 2f449ce only in the comment
above the route stage's limit, and the route, ECO and final stages were
then run again on 2f449ce itself; the final DEF is the same byte for byte.

=====================================  ==============  ==============  ==============
Figure                                 flow-42c1ebf    short-42c1ebf   short-2f449ce
                                       (full)          (short)         (short)
=====================================  ==============  ==============  ==============
Core, um                               537.4 x 179.3   537.4 x 166.3   537.4 x 166.3
Utilization after placement (check)    55.9%           not read        60.3%
Hold cells after the clock stage       32,287          26,715          24,707
Overflow after the clock trees         2,262           5,465           5,304
Overflow before detailed route         2,161           5,465 (no       5,072
                                                       repair)
Setup at SS on the global routes       -43.5 ps        -106.5 ps       -127.1 ps
Setup at SS after their repair         -27.8 ps        --              -75.2 ps
Detailed routing violations            0               4 (shortroute-  0
                                                       exp)
Setup at SS after detailed routing     -35.5 ps        --              -13.5 ps
Threshold swaps in the ECO             454             --              80
Setup at SS after the ECO              +0.7 ps         --              +4.8 ps
Hold at FF after the ECO               +0.4 ps         --              +6.8 ps
Shift hold after the ECO               +5.4 ps         --              +6.8 ps
Cells after routing                    318,904         --              309,882
Hold cells after routing               41,460          --              33,009
Fill cells                             1,248,052       --              1,047,215
Utilization of the final layout        61.5%           --              65.1%
=====================================  ==============  ==============  ==============

Setup and hold are on the extracted wires of the ECO stage at SS and FF,
with 5% derates. Cells after routing leave out the 44 macros, 11,194 taps
(full) or 10,569 taps (short) and the fill.

The project's checks on short-2f449ce
=====================================

Run checks-short-2f449ce is the part of ``make signoff`` that the project
writes, run on short-2f449ce, with the full revision's final DEF of
flow-42c1ebf for the pin comparison. The sign-off command was not run on
revision short: a whole run takes about 5 hours and needs most of the
machine's memory, and the whole run of revision full (whole-bf8478b) was
running.

=====================  =======  ==========================================================
Check                  Result   Figures
=====================  =======  ==========================================================
scan-shift (final.v)   PASS     80 chains, 77 on core_clk and 3 on mem_clk, 770 to 936
                                cells; 1,032 shifts on core_clk and 867 on mem_clk, no
                                chain failed
check-floorplan        MISS     utilization 60.3% of the core after placement, against
                                the window of 55.1% to 60.1% around its target of 56.1%
                                (the planned 52% on the shorter core; the netlist fills
                                56.4% at the floorplan); the other 17 items pass
check-clock, SS        MISS     insertion delay 427.8 ps (380), midpoint skew 48.8 ps
                                (45), skew with derates 93.3 ps (60); port registers
                                21.6 ps from the mean (30)
check-clock, FF        MISS     insertion 300.7 ps, midpoint skew 44.3 ps, skew with
                                derates 71.7 ps (60), port registers 13.9 ps
check-clock, TT        MISS     insertion 343.9 ps, midpoint skew 44.8 ps, skew with
                                derates 78.2 ps (60), port registers 16.3 ps; clock pin
                                slew 44.6 ps at registers and macros and 58.4 ps at clock
                                gates (60), none over
check-utilization      MISS     65.1% of the final core without fill, against 60.1%
check-slvt             PASS     12.3% of the cells (35%)
equivalence-routed     PASS     EQUIVALENT, final netlist against the RTL, scan_en low
compare-pins           PASS     4,928 north, 700 east and 295 west pins in place; 4,928
                                south pins at their x and in their order, 12.96 um north
=====================  =======  ==========================================================

Before this run the utilization check held both revisions to 56%, the
window above the full core's starting utilization. Commit b90525c holds
revision short to the window above its own start, 60.1%, as the floorplan
check does; revision full still reads 55.9% after placement and 61.5% in
its final layout against 56.0%.

The short revision's clock tree is shorter than revision full's (427.8
against 475.1 ps at SS), and its clock gates stay under 60 ps of slew at
TT, but both skews miss at SS: the worst pair parts again at the
third-level buffer clkbuf_3_0_0_core_clk, with 17.5 ps of common path
credit.

Sign-off in parts
=================

Sign-off's DRC and LVS ran on short-2f449ce beside the whole run of
revision full (run drclvs-short-2f449ce, ``signoff run
signoff/cluster_hub.toml -D revision=short --only drc,lvs -j 2``), and
then its timing (run slack-short-2f449ce, ``--only slack -j 1``) and IR
drop (run ir-short-2f449ce, ``--only ir -j 1``):

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 515 s
   PASS  drc          3 of 3 items passed, 3517 s
   PASS  slack        42 of 42 items passed, 4308 s
   figures: period_ns=0.68 setup_slack_ns=0.00661 hold_slack_ns=0.005696
   PASS  ir           2 of 2 items passed, 4465 s
   drop/VDD 2.391 % (at most 3), 16.7 mV at clkbuf_5_1__f_mem_clk (527.58, 126.09)
   drop/VSS 2.5263 % (at most 3), 17.7 mV at clkbuf_leaf_144_core_clk (486.432, 85.86)

The worst setup path is a core port input at func SS (core_out_credit[42]
into port 21's credit count, +6.6 ps), and the worst hold path runs within
row bus 0 at FF in both modes (lead_dest[23] to the scan input of
reserve_mask[3], +5.7 ps).

Not run
=======

The whole sign-off of revision short, and with it sign-off's routing,
clocks, macros, grid, power, electrical and the other checks of that
layout, besides those listed above. The record check of that run holds
its figures to revision full's in runs/signoff.csv.
