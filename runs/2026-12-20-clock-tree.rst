=========================================================
First clock trees and the route after them (2026-12-20)
=========================================================

The clock trees were built on the placement of place-release with the
stages ``clock`` and ``regroute`` (``make clock regroute``, 8 threads),
after trials of the tree settings on the same placement. Timing is at SS
for setup and FF for hold, with 5% derates and 10% on the macros, on
placement estimates unless the global routes are named.

Runs
====

The trials below set the tree. Latency is the tree builder's own estimate
for core_clk, without derates.

=======  ==========================================================  ==========  =============
Trial    Tree settings                                               Levels      Latency ps
=======  ==========================================================  ==========  =============
a        BUFx4 to BUFx12f, 24 sinks a leaf, default buffer spacing   12 to 15    468 to 488
b        BUFx4 to BUFx16f, 32 sinks, buffers up to 120 um apart      13 to 18    460 to 479
c        BUFx12f to BUFx24, 32 sinks, 150 um, load ratio 1           11 to 14    410 to 435
d        as c, buffers up to 250 um apart                            9 to 13     397 to 422
=======  ==========================================================  ==========  =============

Trial d is the setting of the flow. The stage runs are listed below.

=======  ========  ========================================================  ==========  =========
Run      Commit    Change                                                    Wall time   Peak
=======  ========  ========================================================  ==========  =========
clock-1  none      trial a, macro pins on register leaves, scan_en free      stopped     3.6 GB
                   for both repairs
clock-2  df93315   trial d, a buffer for each macro pin, setup repair in     2 min 38 s  4.0 GB
                   the functional mode, hold repair with scan_en free
clock-2  df93315   regroute, global route after the tree                     1 min 52 s  3.6 GB
=======  ========  ========================================================  ==========  =========

In clock-1, freeing scan_en for the setup repair timed it at 680 ps into
the reset multiplexers of the scan flops: WNS -2,353 ps and 87,734 failing
ends, so the repair was stopped. Its macro clock pins, hung straight on
register leaf buffers, arrived at up to 642 ps, since each pin loads its net
with 25 fF. clock-2 gives each macro pin a buffer of its own and frees
scan_en for hold repair alone. The clock stage of commit 2516507, which takes
the tree builder's own options from the tool hook, gave the same tree and
figures in 2 min 32 s.

Results
=======

The figures of clock-2 are compared below with the placement they started
from.

=================================  ==============  ==============  ==================
Figure                             place-release   clock-2, tree   clock-2, on global
                                                   and repair      routes
=================================  ==============  ==============  ==================
Setup WNS at SS                    -246 ps         -310 ps         -395 ps
Setup WNS of core_clk at SS        -246 ps         -67 ps          not read
Setup TNS                          -98,336 ps      -4,541 ps       -604,570 ps
Hold WNS at FF                     --              +1.5 ps         -161 ps
Tree buffers                       --              6,413           6,413
Hold buffers                       --              48,318          48,318
Utilization                        55.6%           62.4%           62.4%
Global route overflow              22,218 tracks   --              36,342 tracks
=================================  ==============  ==============  ==================

The worst setup path after repair runs from scan_in[79] into the first
register of a mem_clk scan chain, a synchronizer's first stage, under the
bound of one core_clk period for the crossings, with the input delay taken
from the mean core_clk arrival. It is a shift path timed in the functional
mode. The worst core_clk path is the row bus grant loop.

The clock check (``make check-clock``) on the clocked layout gave the
figures below. Arrival is midway between early and late.

=================================  ===========  ===========  ========
Figure of core_clk                 SS           FF           Limit
=================================  ===========  ===========  ========
Insertion delay, latest sink       472.8 ps     362.9 ps     380 ps
Skew over 68,540 registers and     46.3 ps      56.1 ps      60 ps
76 macro clock pins
Port registers from the mean       20.3 ps      26.1 ps      30 ps
=================================  ===========  ===========  ========

Diagnosis
=========

The insertion delay misses at SS. The tree starts at the north-west corner
and its farthest sinks lie about 700 um away, so it is 9 to 13 levels deep.
A gated register adds the clock gate (about 50 ps at SS for ICGx1) and one
or two levels below it. The specification's trunk on M6 and M7 is not
built; the tree builder places every level.

Hold repair added 48,318 buffers, 47,315 of them once scan_en was freed.
31,021 ends missed hold then, against 1,158 in the functional mode, nearly
all of them scan inputs: neighbouring flops of a chain hang on different
leaves and clock gates of the tree, since the chains are stitched by
location before the tree is built. A trial of the same stage with no hold
margin still added 42,048 hold buffers, and its global route overflowed by
30,963 tracks.

The global route after the tree overflows by 36,342 tracks, against 22,218
before it, all but 3% on the horizontal layers. A route of the same
database without the hold buffers gave 24,949 tracks, so the hold buffers
account for about 11,400 of the rise and the tree and setup repair for
about 2,700. The overflow lies where it lay before the tree, in narrow
bands at the row-bus queue macro stacks of slices 2 to 5 (x = 150 to
310 um), from the middle band to the south edge.

=====  ==========  ==========  ==========  =======================
Layer  Resource    Demand      Usage       Overflow, tracks
=====  ==========  ==========  ==========  =======================
M2     1,801,361   1,046,419   58.1%       8,249 (5,175 before)
M3     3,004,028   1,447,638   48.2%       463
M4     2,303,077   1,738,158   75.5%       11,032 (6,905 before)
M5     2,354,413   1,095,608   46.5%       321
M6     1,682,449   1,342,780   79.8%       15,876 (9,584 before)
M7     1,696,768   907,029     53.5%       401
=====  ==========  ==========  ==========  =======================

On the global routes the clock nets in those bands take long detours: the
lane registers of row bus 5 are clocked at 546 ps at FF, against 322 ps at
their launching port registers, which gives the hold miss of -161 ps.

Detailed routing was not started, since its stage refuses a global route
with overflow. The ECO and final stages, the SPEF, the GDS of the routed
design and its picture were therefore not reached. The GDS merge was tried
on the clocked DEF only.
