===================================================
Stream unit repairs and the new layout (2026-12-22)
===================================================

Three faults of the stream unit were found by simulating the RTL at the
pins of cluster_hub, at LANES = 1 and 2 alike. The RTL was frozen, so each
change below carries a bench run that failed before it and passes after it.

Faults and tests
================

The table lists each fault, the bench run that shows it and what that run
printed on the frozen RTL (commit 97a6ade).

=======================  ===================================================  ==========================================================
Bench run                Fault                                                Failure on the frozen RTL
=======================  ===================================================  ==========================================================
stream_reset_decode      A descriptor whose answer is decided at decode step  ``no STREAM_DONE for tag 4 within 2000 cycles``, then
                         5 but loaded into an engine only when the delivery   ``RESET_STATUS 00000000, a later descriptor from core 41
                         pops the answer misses the one-cycle abort of a      answered busy``
                         memory reset in between, runs, and waits forever
                         for the memory side
stream_stale_words       Write words are matched by their tag alone, whose    ``tag 0 done: memory 0000000002100000 holds
                         4-bit sequence number comes round after 16           4d9b77a1f0933bf2, core 27 word 0 was 3727c0a6ed347930``
                         transfers of one engine, so words that cores still   (word 0 of the second write holds word 82 of the ended one)
                         push for a write ended by mem_rst_n became data of
                         a later write with the same tag
stream_rate              Both delivery channels picked on every other edge    ``port 19 took 2048 words in 6141 cycles, 0.3335 a cycle,
                         only, so the 5-cycle stream slot loop took 6 cycles  below 0.40``; two ports of one channel 0.25 each, a
                         and a channel moved one word in two cycles           broadcast 0.3346
=======================  ===================================================  ==========================================================

The repairs, each in a commit of its own with its rule, input, cause and
cost:

* 9c81036: an answer is accepted only while the core side stays in RUN with
  the memory side ready. An answer popped after the core side has left RUN
  says busy, loads no engine and sends no STREAM_START, so an abort always
  finds a busy engine. 165 more synthesized cells.
* 07f0444: each engine counts the words that its write STARTs ask for and
  the words taken or discarded for them. A write ended by mem_rst_n leaves
  its tag held until the two counts agree, and a transfer loaded with a held
  tag sends no write START and takes no word until then, so every word owed
  to the ended write is discarded and counted. No interface change. 2,682
  more synthesized cells (432 registers), 2,118 of them in the stream unit.
* 783f76c: a source is registered for the pick only when every port that it
  targets still has a credit after the words that other requests may claim
  in the same cycle, so both channels pick on every edge. 617 more cells.

With the three repairs the new runs measure, in the simulator: the decode
sweep answers busy at offsets 4 to 7 and accepts and ends with status 2 at
8 to 11; the second write of stream_stale_words writes exactly its 16 words
and DISCARDED_WORDS counts 501 words of the ended write; one port takes
0.4002 words a cycle, two ports of channel 0 0.4000 each and a broadcast
0.4013. Sign-off's bench and coverage checks pass on commit 63c2be3 with
all eleven runs (run bench-63c2be3: bench 15 of 15 items in 163 s,
coverage 3 of 3).

Left as they are, and not tested: a source core that pushes more words than
its count after a memory reset can make the counts agree early, and one that
never pushes what it owes keeps the next write with that tag waiting. One
source moves at most one word in two cycles, so with two engines on one
channel the channel carries about 0.88 words a cycle, not a whole word. The
rate run measures channel 0 only.

Layout
======

The floorplan sized the core from the synthesized area at 52%
utilization, so the larger netlist (230,251 cells) grew the die from
539.568 x 181.440 um to 541.728 x 181.980 um in flow-63c2be3 and moved
every pin. An M8 strap then straddled the core's top edge, the M5 ladders
of VDD ran up to its top at y = 181.70 um, 40 nm below the north pins, and
detailed routing left 89 violations, all between a north pin's wire and
such a ladder end (63 M5 spacing, 26 M5 end-of-line keep-out). The core now
keeps the outline of the earlier layouts, 537.408 x 179.280 um, which the
netlist fills to 52.4% at the start (commit e36d5a8).

The table compares the layout before the repairs with the three layouts
made since: flow-63c2be3 with the outline sized from the netlist,
flow-e36d5a8 with the fixed outline, and flow-42c1ebf with the fixed outline
and the grid strengthened for the IR drop (commit 737ae79).

===============================  ==============  ==============  ==============  ==============
Figure                           flow-6692e35    flow-63c2be3    flow-e36d5a8    flow-42c1ebf
===============================  ==============  ==============  ==============  ==============
Synthesized cells                227,427         230,251         230,251         230,251
Die, um                          539.6 x 181.4   541.7 x 182.0   539.6 x 181.4   539.6 x 181.4
Utilization after placement      55.5%           not read        55.8%           55.9%
Overflow before detailed route   957             1,570           1,397           2,161
Setup at SS after regroute       -1.2 ps         -36.4 ps        -86.8 ps        -43.5 ps
Detailed routing violations      0               89              0               0
Threshold swaps in the ECO       129             293             130             454
Setup at SS after the ECO        +4.7 ps         +5.0 ps         +5.0 ps         +0.7 ps
Hold at FF after the ECO         +7.3 ps         +2.0 ps         +7.2 ps         +0.4 ps
Cells after routing              313,607         not read        not read        318,904
===============================  ==============  ==============  ==============  ==============

The worst paths after the regroute of both new layouts run from the gather
groups' entry registers (``g_group[1].u_group.entry_word1``) to the stream
unit's second stage (``second_word1``), through four repeaters of long wire.
The global route's estimate is pessimistic there: after detailed routing
the worst setup slack of flow-e36d5a8 was -7.7 ps (TNS -52.9 ps), which the
ECO stage's threshold swaps repaired. The denser grid of flow-42c1ebf takes
M4 and M6 tracks for its stacks, so its overflow is higher and its setup and
hold margins after the ECO stage are thin (+0.7 and +0.4 ps).

Checks on flow-42c1ebf
======================

The project's own checks on the final layout of flow-42c1ebf (run
checks-42c1ebf): routing violations and slack against the pending list
pass; the final netlist is EQUIVALENT to the RTL with scan_en low (57 s);
all 80 scan chains of the final netlist shift (77 on core_clk, 3 on
mem_clk, at most 936 cells); the SLVT share is 19.8%; the floorplan check
and the four-state simulation pass; the pins of both revisions' floorplans
compare as they must. The clock check misses insertion delay (475.1 ps at
SS, 385.5 ps at TT), the derated skew (91.3 ps at SS) and the clock-gate
slew at TT (92.4 ps at u_stream_unit.g_group[6].u_group.clockgate$_20, 16
gates over 60 ps), and the final utilization is 61.5%. Each miss is listed
in signoff/pending.

The short revision (short-42c1ebf, ``make final REVISION=short`` at 4
threads) overflowed by 5,465 gcell edges after the clock trees, over the
route stage's limit of 3,000, and was not routed.
