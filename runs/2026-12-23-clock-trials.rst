================================================
Clock tree and hold repair trials, revision full
================================================

Analysis of the final layout
============================

Run clock-analysis-42c1ebf read the clock tree of core_clk on the final
layout of flow-42c1ebf with its extracted wires, through the same timing
as the clock check (its figures agree with ``make check-clock`` to 0.1 ps).
Its scripts were not kept, so the figures below steered the trials and
are not reproducible from a commit.

Of the 475.0 ps to the latest sink at SS, 197 ps lie in the input pin and
the first four BUFx24 levels, which reach the first split
(clkbuf_3_0_0_core_clk) at (258.7, 51.7) um, 234 ps in the six buffer
levels below it and 43.6 ps in the clock gate. The tree is balanced, and
the sync manager's wait gate branch, with 192 inferred clock gates below
it, holds the insertion delay near 440 ps. The derated skew of 91.3 ps is
made of the 42.2 ps gap between the midway arrivals, 28.6 ps of the 5%
derates and 20.5 ps of slew difference between the early and late
arrivals. All 16 clock gates over 60 ps of slew at TT hang on four tree
nets one level above the leaves, among them clknet_leaf_2 (309 um) and
clknet_leaf_33 (235 um).

Of the 41,460 hold cells, 54.3% pad core port input paths, 35.2% scan-in
links and 4.0% macro inputs; 9,174 of the 12,213 hold chains on scan-in
links exist only for the 10 ps margin.

Trials
======

Each trial is the clock stage and then the regroute stage's global route,
at 4 threads from the placed database of main (sha256 2030bd7a of
3_groute.odb), with the layout scripts of commit 8da91ab changed as
listed. The scripts of each trial stand as commits on a side branch and
not in main. The clock check ran at SS and TT on the clock stage's
database with placement estimates, which read higher than the extracted
final layout (574.1 ps at SS for the baseline against 475.0 ps), so the
trials are compared with the baseline only.

============  ================================================================
Run           Change from the layout scripts of commit 8da91ab
============  ================================================================
clktrial-b    none: the clock and regroute stages of flow-8da91ab, at 8 threads
clktrial-t1   tree clusters of at most 24 loads (32 before), and tree nets
              split above 150 um by repair_clock_nets, which added no buffer
clktrial-t2   t1, with hold repaired in two passes: func at the 10 ps margin,
              then shift at 2 ps
clktrial-t3   t2, with a tree buffer span of 150 um (250 before)
clktrial-t2b  t1, with the two hold passes in the other order, shift first
clktrial-t2c  t2b, with each pass repairing missed ends only
clktrial-t1s  t1, with tree nets over 150 um split by an own step
clktrial-t1r  t1s, with the tree repaired for skew after the split
============  ================================================================

The table gives the clock check at SS and the slew at TT on the clock
stage's database, and the hold cells and worst slack that the stages
report (setup at SS, hold at FF).

===============================  ========  ========  ========  ========  ========  ========
Figure                           b         t1        t2        t3        t2c       t1s
===============================  ========  ========  ========  ========  ========  ========
Insertion delay, SS, ps (380)    574.1     484.1     484.1     506.4     483.8     492.6
Midway skew, SS, ps (45)         47.7      43.7      43.7      51.8      43.4      70.0
Skew with derates, SS, ps (60)   99.7      95.0      95.0      95.8      95.2      110.7
Gate slew, TT, ps (60)           105.0     85.8      85.8      95.3      not read  70.9
Gates over 60 ps, TT             38        25        25        30        not read  15
Hold cells, clock stage          32,287    24,595    25,793    23,724    19,023    25,036
Setup, clock stage, ps           -30.5     +0.1      -0.1      +0.2      +1.9      +0.1
Hold cells after regroute        41,460    34,715    39,048    36,532    24,674    34,116
Setup after regroute, ps         -27.8     -1.9      -0.2      -43.5     -7.7      -8.9
Hold after regroute, ps          -1.2      +9.4      +2.6      -5.1      +2.1      +2.9
Overflow after regroute, edges   2,161     2,495     2,544     2,140     2,448     2,402
===============================  ========  ========  ========  ========  ========  ========

clktrial-t2b left 23,219 hold cells at the clock stage and 35,970 after
regroute. clktrial-t1r, whose regroute was not run, read 483.3 ps of
insertion delay, 60.2 ps of midway skew and 106.0 ps with the derates.

Findings
========

Clusters of 24 loads (t1) improve every clock figure and take 7,692 hold
cells at the clock stage and 6,745 after regroute. The
first split moves to mid-height at (243.9, 103.4) um and is reached in
162 ps on a BUFx12f trunk, 55 ps earlier than before. The rest of the
latest path spends 125 ps in two long upper nets (clkbuf_5_3__f, 392 um,
and clkbuf_6_6__f, 258 um).

No clustering setting meets the derated skew. The worst pair of t1 still
parts at clkbuf_3_0_0, 162 ps from the pin, and about 320 ps of uncommon
path below it carry 74 ps of early and late spread, so the 60 ps need a
deeper common trunk. Splitting long nets (t1s) shortened nine nets and
made their far halves early, which raised the midway skew to 70.0 ps, and
a skew repair after the split (t1r) won back only part of it.

In two hold passes (t2), the setup repair that follows keeps hold at the
last pass's margin, 2 ps, and the next round then pads functional ends
again, so the cells rise. Repairing only missed ends (t2c) removed 10,041
cells after regroute, but leaves 6,526 scan inputs under 10 ps of hold
(5 under 2 ps), and no stage after regroute repairs hold, so its margin
after routing is untried.

The next layout can take the clusters of 24 loads. A deeper trunk for the
skew, and the hold passes of t2c with a routed check of their margin, need
trials of their own.

Not run
=======

The FF corner of the clock check, detailed routing and extraction of any
trial, the clock check of t2b, the regroute of t1r, and the slew at TT of
t2c. None of these trials changes the layout of main.
