=================================================================
Scan chains along the clock leaves, and trunk trials (2026-12-20)
=================================================================

The clock stage was run twice on the placement of commit 3323ea3, whose
first global route overflows by 1,153 tracks: clock-3 as committed there,
and clock-4 with the chains stitched again along the clock leaves (commit
bb245ad). Both are ``make clock regroute`` at 8 threads. Timing is at SS
for setup and FF for hold, with 5% derates and 10% on the macros, on
placement estimates unless the global routes are named. The trunk trials
ran the tree builder alone on the same placement, from a script that was
not committed.

Runs
====

The stage runs are listed below.

=======  ========  =======================================================  ==========  ========
Run      Commit    Stage                                                    Wall time   Peak
=======  ========  =======================================================  ==========  ========
clock-3  3323ea3   clock trees and repair, chains as stitched at placement  not read    not read
clock-3  3323ea3   global route after the tree                              not read    not read
clock-4  bb245ad   clock trees, chains stitched again, repair               4 min 56 s  4.0 GB
clock-4  bb245ad   global route after the tree                              1 min 7 s   3.6 GB
=======  ========  =======================================================  ==========  ========

The figures of both are compared below.

===================================  ==============  ==============
Figure                               clock-3         clock-4
===================================  ==============  ==============
Setup WNS at SS                      -96.5 ps        -87.6 ps
Setup TNS                            -7,675 ps       -5,932 ps
Hold WNS at FF                       -0.1 ps         +0.8 ps
Setup WNS on global routes           -87.5 ps        -105.7 ps
Setup TNS on global routes           -12,848 ps      -9,582 ps
Hold WNS at FF on global routes      -19.5 ps        -17.1 ps
Hold buffers on shift paths alone    13,287          9,703
Hold buffers on other paths alone    36,446          39,494
Hold buffers on both                 127             52
Leaf changes along the chains        45,540          32,679
Scan chain wire                      121 mm          156 mm
Global route overflow, tracks        2,047           2,855
Overflowing gcell edges              1,530           2,053
Cell area                            58,110 um2      58,117 um2
===================================  ==============  ==============

The worst setup path of clock-4 is the recovery check from core_rst_n
into the core reset synchronizer. On the global routes of clock-4 the worst
hold path runs from a port's reset stage into its core_out_valid register.

The clock check (``make check-clock``) on the layout of clock-4 gave the
figures below, in 10 min 14 s for both corners and 4.0 GB. Arrival is
midway between early and late.

=================================  ===========  ===========  ========
Figure of core_clk                 SS           FF           Limit
=================================  ===========  ===========  ========
Insertion delay, latest sink       480.7 ps     375.0 ps     380 ps
Skew over 70,715 registers and     53.1 ps      69.7 ps      60 ps
76 macro clock pins
Port registers from the mean       23.6 ps      36.4 ps      30 ps
=================================  ===========  ===========  ========

At FF the latest sink is the rclk pin of a stream read buffer macro, on its
own buffer below a register leaf's feeding net. Skew and the spread of the
port registers miss at FF. The tree is the same as clock-3's, so these
misses belong to the tree of this netlist and not to the stitch.

Scan chains along the clock leaves
==================================

The chains are stitched by location before the tree, in bands of the
height, so the clock leaves of neighbouring flops differ almost everywhere.
After the tree, the clock stage traces each chain from its scan_in port to
its scan_out port and builds it again from the same cells. The next cell
is the first one within 8 cells ahead on the old path that shares the
clock leaf of the last one, or else the first one left, and a
synchronizer's second stage stays right behind its first. Buffers that
drove only the old links are removed. ``make scan-shift`` passes on the
netlist of clock-4 (80 chains, 73,026 cells, longest 919), and
``make test-scan-shift`` still fails the swapped and cut links on it.

The window was chosen on one tree, before repair, with the figures below.
A scan end is counted where its hold slack at either corner is under 0, or
under the repair's margin of 10 ps, with scan_en free.

=======  ==============  ===========  ========  =============
Window   Leaf changes    Chain wire   Failing   Under margin
=======  ==============  ===========  ========  =============
none     44,954          121 mm       1,273     7,397
4        33,622          146 mm       1,011     not read
8        30,969          163 mm       909       5,224
16       30,002          174 mm       857       not read
32       29,606          178 mm       844       not read
64       29,174          180 mm       836       not read
=======  ==============  ===========  ========  =============

Each chain meets a leaf about twice: the sum over the chains of their
distinct leaves is 19,387, which bounds the leaf changes from below while
the chains keep their cells. A leaf of up to 32 flops spans many of the
2.2 um bands, so most of its flops lie on other chains.

On this netlist the shift paths are no longer where most hold buffers go.
The clock stage sorts every hold buffer by the pins it leads to: 39,494 of
clock-4's 49,249 lie on functional paths alone. Most of them pad the core
port inputs into the input buffer entries (g_operand_entry and
g_service_entry), whose input delay is 0 ps at the mean clock arrival. The
stitch saves 3,584 buffers on shift paths, which the functional paths eat
up within the repair's spread from run to run, and its longer chain wire
comes with 808 more tracks of overflow. The two effects were not separated
by a run of their own.

Insertion delay
===============

The capture clock path of clock-3 to the register
g_port[53].u_core_port.g_stream_entry[1].code_register[1], at the
south-east, is listed below with its late delays at SS in the stage's own
timing. It is 9 buffers and the gate deep.

=========================================  ========
Stage                                      Delay
=========================================  ========
Port and root buffer at the pin            28 ps
Three long levels after the root (BUFx12f  164 ps
and BUFx16f, 53 to 57 ps each)
Two short levels                           41 ps
Buffer with 23 loads, the gate among them  56 ps
Clock gate (ICGx1, RVT)                    46 ps
Two levels below the gate                  46 ps
Total                                      381 ps
=========================================  ========

The trials below tried a trunk and other tree settings on the same
placement. Latency is the late arrival at SS in the tree step's own timing,
and the tree builder's estimate without derates where given. clock-3's tree
reaches 450.6 ps on that measure (396.7 to 429.1 ps estimated).

=====  ============================================================  ===========  ============
Trial  Tree                                                          Latency      Estimate
=====  ============================================================  ===========  ============
t1     Trunk of BUFx24 every 110 um to the middle, H-tree to 16      729.7 ps     --
       taps, tree built on the tap and gate nets (-clk_nets)
t2     Same trunk and H-tree, each tap a root of the tree builder    592.9 ps     146 to 235 ps
                                                                                  below a tap
t3     Same trunk to the middle, the middle a root                   535.4 ps     303 to 341 ps
                                                                                  below it
t4     Tree from the pin, gates changed to ICGx4 (SLVT)              460.0 ps     408 to 438 ps
t5     Trunk in two 176 um steps on M6 and M7, the middle a root,    503.9 ps     273 to 314 ps
       gates as in t4                                                             below it
t6     Tree from the pin, buffers up to 400 um apart                 450.6 ps     397 to 429 ps
t7     As t6 with leaves of 24 sinks and gates as in t4              452.5 ps     395 to 431 ps
=====  ============================================================  ===========  ============

In t1 the gated branches are not balanced against the rest, and the latest
register arrived at 730 ps. The tree step alone took 19.2 GB.
In t2 the trunk and H-tree reach the taps at 347 ps, since the H-tree's
short branches cost 30 ps a level and the trunk 49 to 53 ps every 110 um.
The trunk of t5 reaches the middle at 175 ps. A tree from the middle is
about 95 ps shorter than one from the pin (t3 against clock-3), so the
tree builder's own hops cover the same distance in about 95 ps, since its
timing prices them as routed on the upper layers with a non-default rule.

No trial came under clock-3's tree, so the flow still builds the tree from
the pin. Its three long levels after the root take 164 ps, and the levels
of fanout, the gate and the levels below it take most of the rest. Faster
gates shorten the gated branches (the last gate sits 145 to 164 ps ahead of
its registers, against 216 ps), but the tree builder then balances to an
ungated register at about the same latency.

The check reads every clock wire with M5's values (19 ohm/um), so its
figure at SS lies about 40 ps above the tree step's own timing of the same
tree. The tree on routed and extracted wires was not measured.

Global route after the tree
===========================

The overflow of clock-4 lies where the first global route had its 1,153
tracks, between x = 132 and 330 um (79% of it) and y = 22 and 66 um (72%),
the south row buses and the lower half of the middle band around slices 2
to 4. It is horizontal: 1,194 tracks on M4, 1,073 on M6 and 558 on M2.
Of the nets listed on the overflowing edges, 54% are buffer nets from
repair (setup and hold), 20% operand bus logic, 7% core port input nets
and 4% clock tree nets. The box holds 6,556 of the hold buffers, most of
them on the core port input entries. A global route of the same database
with all 49,249 hold buffers taken out overflows by 1,727 tracks, so the
hold buffers account for about 1,130 tracks, and the tree, its repair and
the longer chain wire for about 570 over the first route's 1,153.

=====  ==========  ==========  ==========  =================
Layer  Resource    Demand      Usage       Overflow, tracks
=====  ==========  ==========  ==========  =================
M2     1,883,468   739,439     39.3%       558
M3     3,128,074   1,118,817   35.8%       26
M4     2,398,281   1,465,155   61.1%       1,194
M5     2,446,904   832,929     34.0%       2
M6     1,745,530   1,156,374   66.3%       1,073
M7     1,762,221   728,096     41.3%       2
=====  ==========  ==========  ==========  =================

Detailed routing was not started, since 2,855 tracks are more than the
router can be expected to clear and its stage refuses a global route with
overflow. The ECO and final stages, the SPEF, GDS and picture were
therefore not reached, and no DRC count exists.
