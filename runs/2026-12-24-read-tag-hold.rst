=================================================================
Held tags of ended reads, and the layouts of d7d50fe (2026-12-24)
=================================================================

Cause and fix
=============

A core port starts a fence after every STREAM_DONE with status 2 that
leaves it, of a read as well as a write, and eight cycles later marks every
write word of that tag in its service buffer. The stream unit held only the
tags of ended writes. A write that got the tag of a read ended by mem_rst_n
therefore sent its STREAM_STARTs at once, and when the read's STREAM_DONE
waited in its requester's stream slot for service credit, the fence that
followed it fell on the new write's words.

Commit d7d50fe holds the tag of every transfer ended by mem_rst_n
(rtl/stream_unit.sv, ``transfer_ended``). A later write with the tag sends
its STREAM_STARTs only once each such STREAM_DONE has left its port and the
fence behind it has marked. Reads still start at once, as before.

Bench
=====

Case 8 of ``test=stream_stale_stop`` (commit faac37c) repeats the input of
the fault: core 39's read into core 36, core 39 reading no service message
until descriptor errors have taken every credit, mem_rst_n, fifteen reads
on engine 0, and a write by core 3 of 16 words from core 39 with tag 00.
Run bench-faac37c is the simulator on the RTL of d7d50fe and on the same
RTL with the stream unit of bb94661, at LANES = 1:

::

  before: stale read done: memory 0000000008100010, word 2 of the write, holds word 3
  before: stale read done: DISCARDED_WORDS grew by 1 during the write
  before: stale stop: case 8 (read's STREAM_DONE held for credit) FAIL, 17 errors
  after:  stale read done: core 39 got the read's STREAM_DONE at cycle 27669
          and the write's STREAM_START at cycle 27696, and pushed 16 words
  after:  stale stop: case 8 (read's STREAM_DONE held for credit) PASS

Cases 1 to 7 pass on both. At LANES = 2, set by a defparam outside the
repository, case 8 also fails before and passes after, while the bench's
own cross-check of SIZES against its default of LANES = 1 reports an error
there. The mutant check and the gate-level simulation have not run on this
bench.

The failure before the mend depends on a word of core 39 waiting in its
service buffer in the cycle in which the port marks. With core 39's first
push delayed by 2 or 3 cycles in a probe, the case passed on the faulty
RTL, so core 39 frees all its entries in one cycle in the case. A check of
the gap from the read's STREAM_DONE to the write's STREAM_START would catch
the fault at any timing, but the interface specification sets that gap
for ended writes only, so no such check was added.

Layouts
=======

flow-d7d50fe is ``make final`` on commit d7d50fe (8 threads) from a new
synthesis (236,146 cells, 74,964 flip-flops); short-d7d50fe is ``make
final REVISION=short`` (6 threads) from the same netlist. The ECO stage's
report of each:

==========================  ================  ================
Figure                      flow-d7d50fe      short-d7d50fe
==========================  ================  ================
Setup swaps                 269 (5 registers) 181
Slew swaps                  0                 0
Setup WNS at SS             +0.7 ps           +5.1 ps
Hold WNS at FF              +6.4 ps           +7.3 ps
Shift hold, worst           7.1 ps            7.3 ps
Routing violations          0                 0
Overflow at detailed route  3,318             5,692
Placed utilization          56.7%             60.9%
Final utilization           60.7%             66.0%
==========================  ================  ================

The ECO stage ends under its 5 ps margin on one path, from
g_port[15].u_core_port.order_entry[0] to
g_bus[1].u_operand_bus.u_queue.copy_data[7], whose gates are all SLVT and
whose capture clock arrives 54 ps before its launch clock (390.8 against
336.6 ps).

Scan chain trace
================

The first scan shift of flow-d7d50fe's final netlist failed on chain 43:

::

  chain 43      4 cells  same polarity  core_clk  MISS ends at mux without one flop
  MISS chain 43: 4 cells, same polarity, on core_clk, 991 of 1037 bits wrong at its length

Hold repair had put hold260981 (BUFx2) between the scan mux of
u_mgmt_unit.u_link_out.mgmt_out_valid and its flop's D pin, and the trace
looked for the flop on the mux output alone. Commit 533ed7f follows buffers
and inverters from the mux to the D pin. The same netlist then gives 80
chains over all 74,964 scan cells, and every chain shifts.

Project checks
==============

Run checks-d7d50fe is the project's checks of make signoff on both
layouts, started at 14:34 with the trace before 533ed7f. The results that
it and the checks run by hand after 533ed7f gave by the end of the session
are in the README. Clock of core_clk on flow-d7d50fe at SS:

========================================  ============  =======
Figure at SS                              flow-d7d50fe  Limit
========================================  ============  =======
Insertion delay, latest sink              393.6 ps      380 ps
Skew, midway arrivals                     38.9 ps       45 ps
Skew with derates, common path credit     89.2 ps       60 ps
Port registers, spread from mean          15.4 ps       30 ps
========================================  ============  =======

Sign-off
========

No whole sign-off has run on these layouts. The runs in parts, on
commit d7d50fe's layouts:

=====================  ==========================================  ==================
Run                    Checks                                      Outcome
=====================  ==========================================  ==================
lvs-d7d50fe            lvs, -j 1                                   7 of 7 items, 976 s
bench-213658a          lock, design, bench, -j 2                   all pass, bench 16 of 16
timing-d7d50fe         slack, electrical, parasitics, corners      stopped, no verdict
decks-d7d50fe          drc, lvs, -j 2                              stopped after 57 of
                                                                   206 drc windows
decks-short-d7d50fe    drc, lvs, -j 2, revision short              stopped after 54 of
                                                                   184 drc windows
=====================  ==========================================  ==================

The deck runs were stopped at 15:20 to free memory for the other two, since
they could not end within the session. The func SS session of
timing-d7d50fe had written its reports when the session ended:

::

  -0.0030 Startpoint: g_port[15].u_core_port.order_entry[0]$_DFFE_PP_
          Endpoint: g_bus[1].u_operand_bus.u_queue.copy_data[7]$_DFF_P_
  hold275240/Y    0.320000    0.284896    0.035104 (MET)

The whole path is in excerpts/timing-d7d50fe-func-SS.txt, and the lvs log
in excerpts/lvs-d7d50fe.txt. Sign-off reads the path that the ECO stage
left at +0.7 ps as -3.0 ps, so
the slack check would miss it (listed as cluster_hub:slack). Hold at SS is
+15.6 ps. The bench's twelve runs took 38.0 s of walltime together in
sign-off's build, with the other runs beside them, and stream_stale_stop
9.4 s of it.

The constraint audit was read again in whole-c4ae0c2. Its func session
logged 254 warnings STA-1010 (no common period between core_clk at 680 ps
and mem_clk at 909 ps) and had traced 203 ports 49 minutes after it began.
The shift session of whole-57b85b2, whose clocks share a period of 5 ns and
which logged none, had traced 145 ports 30 minutes after it began. The
warnings therefore do not set the audit's pace, which is one path search a
port over the 10,853 ports of the block.
