=====================================================
Size decision from the first syntheses (2026-12-20)
=====================================================

The first syntheses of the whole top were made to count cells and
flip-flops for LANES = 1 and LANES = 2, as the plan asks, with the project's
synthesis script (SS libraries, LVT, RVT and SLVT, registers kept, same
polarity), 680 ps on core_clk and 909 ps on mem_clk. Cell counts exclude the
44 macros (6,301 um2 by their Liberty views, 7,016 um2 by their outlines).

Runs
====

The runs below decided the buffer depths, clock gating and LANES.

=================  ===========================================  =========  =========  ======  ========  ==================
Run                RTL                                          LANES      Cells      Flops   Area um2  Estimated slack
=================  ===========================================  =========  =========  ======  ========  ==================
synth-trial-1      first units, sync manager a stand-in,        1          281,433    87,786  46,633    -565 ps
                   input buffers 4 and 4, no inferred gates
synth-trial-1      same                                         2          352,550    99,706  57,157    -451 ps
synth-trial-2      input buffers 2 x LANES and 2, inferred      1          205,740    66,778  34,010    -404 ps
                   clock gates, sync manager a stand-in
synth-complete-1   first complete RTL                           1          213,264    69,369  35,330    -413 ps
synth-complete-1   same                                         2          294,571    92,537  49,148    -338 ps
synth-complete-2   after the stream timing fixes                1          208,867    69,568  34,927    -158 ps
synth-complete-2   same                                         2          289,578    92,608  48,840    -273 ps
=================  ===========================================  =========  =========  ======  ========  ==================

"Estimated slack" is the synthesis tool's own estimate on core_clk with
wires and buffers, before placement.

Diagnosis
=========

The first trial gave three times the planned 88,000 cells. The flip-flops
alone were 87,786 at LANES = 1, and each enabled flip-flop carried a
feedback multiplexer. Two changes were made, neither of which removes a
function:

* The operand input buffer was sized from its credit loop instead of a
  fixed 4. The link loop is 4 cycles, so a depth of 2 x LANES sustains twice
  a port's share of the lane rate (LANES/4 operands per cycle). The service
  buffer holds 2 entries, since its traffic is limited by the single stream
  gather.
* Synthesis infers the kit's clock gate for enabled register groups, which
  removes the feedback multiplexers.

Together they took LANES = 1 from 281,433 to 205,740 cells.

Decision
========

LANES = 1 is set. LANES = 2 gives 289,578 to 294,571 cells, above the
264,000 cells that sign-off accepts for the synthesized netlist (1.5 times
the 176,000 of the limits), and LANES = 1 comes nearer the mission's size.
Neither value is near the mission's 88,000 (LANES = 2) or 59,000
(LANES = 1): the ports alone hold 46,720 flip-flops at LANES = 1, and the
plan's budget table is therefore corrected to the measured size. The
design is neither padded nor cut.

The placed count of the first placement (run place-0 of the placement
record) is 258,593 cells before the clock tree and hold repair, so the
placed count will exceed twice the plan's figure. Sign-off is known to fit
about 110,000 synthesized cells in one level on this machine, so a whole
sign-off run at this size may not fit in memory; that is open for the
first full pass.
