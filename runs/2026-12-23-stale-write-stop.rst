===========================================================
Stream unit: cores told to stop an ended write (2026-12-23)
===========================================================

Faults
======

The tag of a write ended by mem_rst_n was held until the engine's count of
the words that its write STARTs asked for equalled the words taken or
discarded since. Two faults of that hold were found by simulating the RTL
at the pins of cluster_hub:

* A source core that stopped pushing after its transfer had ended kept the
  count short for good. The next write with the tag stayed at the head of
  the write START order, and every later write waited behind it.
* Discarded words with the held tag counted as settled whichever port had
  pushed them, so words from another port released the hold while the
  source still had words of the ended write to push, and those became
  data of the next write with the tag.

A count of words cannot tell the words still owed to an ended write from
those of a later transfer, nor know whether a source will push at all.

Mend
====

The interface now tells the source cores. The engine of a write ended by
mem_rst_n sends, after the requester's STREAM_DONE, one STREAM_DONE with
status 2 and data bit 2 set to each other source core that has been sent
its STREAM_START. A core stops pushing the write's words within the
cycle in which that STREAM_DONE is on core_out and the seven after it
(interface specification, section 5.4). Each core port that sends a
STREAM_DONE with status 2 marks, once those eight cycles have passed,
every write word of that tag in its service buffer, and the gather
discards a marked word when it reaches the head. The ended tags are held
until no engine has a STREAM_DONE left to send, no port has one waiting or
a mark left to make, and eight quiet cycles have passed. The word counters
are gone. Source notices are not counted in STREAM_ERRORS.

Three commits make the mend: 9cdb1d6 (the mend), 1164fd3 (the marks are
made from the stored entries a cycle later, which took the input pins off
the tag compare after the first layouts missed setup there by up to
49.0 ps) and 4807d9d (the abort restarts the quiet count; before it, a
count that had ended before the abort released the new hold on the next
edge).

Synthesis of 4807d9d gives 236,351 cells and 74,964 registers, against
230,251 and 74,359 before the mend (+6,100 cells, +605 registers), most of
them in the 64 core ports.

Bench
=====

The core model stops pushing when such a STREAM_DONE reaches its pins, and
the reference model expects one at each source core that was sent its
START, other than the requester, and flags a later START of the same tag
that comes before every such DONE has arrived and eight cycles have
passed. The new run ``stream_stale_stop`` has three cases, each from an
idle hub (cases 2 and 3 after a core reset):

==========  =======================================================  ===========================================================
Case        Input                                                    On the RTL before the mend (4ea5fa7)
==========  =======================================================  ===========================================================
1           core 38 writes its own scratchpad and stops pushing      ``no STREAM_START of tag 0 at core 38 by cycle 3974, 2016
            after the memory reset; 15 reads come round engine 0;    cycles after its STREAM_ACCEPT`` (nor of tag 10 at core 28)
            cores 38 and 28 then write 16 words each
2           core 3 writes core 17's words; core Z pushes 200 words   ``core 17 got no STREAM_DONE with [2] = 1``, and memory
            of the tag after the reset; the next write with the      0x5100000 to 0x5100138 holds words 314 to 329 of the ended
            tag reads core 17 again                                  write
3           as 2, with the source core not reading its service       fails as well; on 1164fd3, where cases 1 and 2 pass:
            messages at the reset, so its STREAM_DONE reaches it     ``STREAM_START of tag 0 at core 22 1 cycles after the last
            late                                                     STREAM_DONE of the ended write, less than 8``, and memory
                                                                     0x6100000 to 0x6100138 holds words 83 to 98 of the ended
                                                                     write
==========  =======================================================  ===========================================================

On 4807d9d all three cases pass; in case 3 the new START reaches core 22
27 cycles after its STREAM_DONE. The runs ``stream_stale_words``,
``stream_reset_decode`` and ``mem_reset`` failed on the mended RTL until
the models knew the new STREAM_DONEs, and pass with them; they now count
the words that the cores push. Sign-off allows twelve bench runs, so the
two new runs of the first bench commit (ed997cf) became the cases of one.
All twelve runs pass in the simulator and in Verilator (16 s for the
twelve, after a build of 22 minutes).

Layouts
=======

Two further layout changes went into the same runs: a BUFx16f beside the
reset gate drives the reset tree's two first buffers (revision short's
electrical miss, runs/2026-12-23-short-signoff.rst), and the clock tree
clusters at most 24 sinks (runs/2026-12-23-clock-trials.rst). The ECO
stage now also tries the capturing and launching registers of the paths
still under its margin at a faster threshold (commit 8016165).

==============================  ==============  ==============  ==============  ==============  ==============  ==============
Figure                          flow-9cdb1d6    short-9cdb1d6   flow-1164fd3    short-1164fd3   flow-8016165    short-8016165
==============================  ==============  ==============  ==============  ==============  ==============  ==============
Synthesized cells               239,998         239,998         236,605         236,605         236,351         236,351
Setup at SS after regroute      -6.7 ps         -107.1 ps       -44.6 ps        -33.4 ps        -35.3 ps        -3.3 ps
Overflow before detailed route  4,092           7,489           3,682           5,702           3,180           7,361
Detailed routing violations     0               0               0               0               0               0
Swaps in the ECO stage          100             2,458           1,770           76              1,400 (6 of     77
                                                                                                them registers)
Setup at SS after the ECO       +3.3 ps         -49.0 ps        -13.5 ps        +3.2 ps         +5.0 ps         +5.2 ps
Hold at FF after the ECO        +6.0 ps         +1.0 ps         +4.9 ps         +7.0 ps         +3.6 ps         +5.5 ps
Shift hold, worst               6.0 ps          1.0 ps          6.6 ps          7.0 ps          3.6 ps          5.5 ps
==============================  ==============  ==============  ==============  ==============  ==============  ==============

short-9cdb1d6 missed on four paths from core_in_type and core_in_valid
into service_mark (the tag compare of the first mend), which 1164fd3
took off the pins. flow-1164fd3 missed on operand bus arbitration paths
(reserve_item to divert_grant of bus 5), whose combinational cells were
all SLVT already and whose capture register was clocked 60 ps before the
launch. A trial on its routed database (regswap-1164fd3) swapped 13 such
registers to a faster threshold and reached +0.2 ps of setup, +4.9 ps of
hold at FF and 6.6 ps of shift hold, as before the swaps, so the ECO
stage took the step. The runs at 8016165 are the layouts of main: ``make
final`` at 8 threads for revision full and 6 for revision short, from
synthesis.

The machine was restarted before the sign-off of these layouts, and its
build folder was lost. ``make final`` on commit 76ef300 from synthesis
(run flow-76ef300, 8 threads; the flow's scripts are those of 8016165)
rebuilt revision full in 24 minutes with the same netlist figures, the
same 1,400 swaps, setup +5.0 ps, hold +3.6 ps at FF, shift hold 3.6 ps
and 3,180 edges of overflow, and the whole sign-off below judged that
rebuild. Revision short was not rebuilt.

The final layout of flow-8016165 holds 325,161 cells, 11,194 taps and 44
macros, 42,203 of the cells hold buffers. It fills 61.8% of the core
without fill, and 56.6% after placement.

Checks
======

The project's checks on the final layouts (run checks-8016165): on
revision full, routing violations and slack against the pending list
pass, the final netlist is EQUIVALENT to the RTL with scan_en low, all 80
scan chains shift (1,040 shifts on core_clk and 867 on mem_clk) and the
SLVT share is 13.5%; the floorplan and utilization checks pass the
utilization after placement (56.6%, over their window of 51% to 56%) only
as the pending list gives it, and the final utilization is 61.8%. On
revision short, routing violations and slack pass and the SLVT share is
17.6%.

Sign-off
========

The whole sign-off of revision full, run whole-57b85b2 (``signoff run
signoff/cluster_hub.toml -j 4 --record`` on commit 57b85b2 and the layout
of flow-76ef300), started at 20:00 and was stopped at the session's end
after 4 hours 38 minutes, with no verdict (excerpt in
excerpts/whole-57b85b2.txt):

==============================  =============================================================
Check                           Result
==============================  =============================================================
lock, design, structure         pass (2, 14 and 7 items)
bench, coverage                 pass (16 and 3 items)
equiv, rtl, grid, placement     pass (6, 7, 7 and 4 items)
gatesim, mutants                pass (24 and 2 items); mutants 29 of 30 caught in the whole
                                draw and 16 of 20 in control, hung runs counted as caught
parasitics, corners             pass (3 and 11 items)
slack                           pass, 42 of 42 items; setup +2.5 ps at func SS, hold +2.7 ps
                                at FF in both modes
crossings, macros, lvs, drc     pass (7, 15, 7 and 3 items)
size                            open: 235,706 cells by sign-off's count against 132,000
electrical                      open, 11 of 13 items: hold252891/Y 0.3345 ns against 0.32 ns
                                at SS in both modes, the only pin over
power, ir                       error: the Verilator build of the flat final netlist for the
                                activity count had not ended after 60 minutes
routing                         not judged when the run was stopped
sdc, constrained, exceptions,   not judged: the shift audit session was still running
clocks
goals, record                   not judged; runs/signoff.csv not written
==============================  =============================================================

For its first 40 minutes the run shared the machine with the CI dry run
(ci-594003b) and the slew round trial. Run powerir-57b85b2 (``--only
power,ir -j 2``, from 21:56) ended in the same time-out beside the whole
run, at a load of about 6 of the machine's 15 cores, so the build needs
more than the 60 minutes that the default patience of 3 gives it. Commit
0ef4b24 sets patience 4. Run powerir-p4 on it finished the Verilator
build in 63 minutes (23:09 to 00:12) and its compile at 00:34, and was
stopped at the session's end in the activity simulation, so neither
power nor IR drop has been judged on the layouts of main.

The mutant check's control draw has five survivors. Two are the old ones
(23, and 98, which was 96 in the earlier draw), argued harmless in
runs/2026-12-20-mutants.rst. Three are new and lie in the mend:

* 92, the fence registers of port 24 with their reset inverted, so that
  the port never fences;
* 99, fence_active of port 5 stuck at 0;
* 102, the start block of engine 2 stuck off, so a write loaded there
  with a held tag would start at once.

The run stream_stale_stop ends writes on engine 0 only, and fences a few
fixed ports, so none of the three is exercised. They have no better test
yet and are listed (signoff/pending, mutant_survivors).

Slew round
==========

Sign-off's slew report of func at SS on the layout of flow-8016165 (run
layout-8016165) has one pin over the limit: the output of the hold buffer
hold252891 (HB1xp67_ASAP7_75t_R), which drives raddr_in[2] of both queue
macros of operand bus 5, 0.3345 ns against 0.32 ns. The flow's own
electrical report of the ECO stage has it too, at 329.8 ps. The ECO stage
swaps thresholds for setup only.

A slew round after the setup swaps (runs/patches/slew-round.patch, for
flow/eco.tcl of commit 57b85b2) takes each cell that drives a pin over its
slew limit to its faster twins while hold through it stays at the hold
margin, and undoes the round if it leaves more slew violations, worse
setup under the margin or worse shift hold under the hold margin. Run
slewround-57b85b2 ran the ECO stage with it on the routed database of
flow-76ef300 (4 threads): it swapped hold252891 to HB1xp67_ASAP7_75t_SL,
whose output slew is 229.7 ps at SS, and no pin is over 320 ps (the worst
277.1 ps); setup +5.0 ps, hold +3.6 ps at FF and shift hold 3.6 ps are
as before. It is not in the flow, since the layout that it changes would
have needed a new whole sign-off, which did not fit the session after the
one running; it is the repair of cluster_hub:electrical for the next
layout.

Not run
=======

* The whole sign-off's routing, constraint audit, goals and record,
  and power and IR drop, as above.
* Any sign-off of revision short beyond lock, structure, equiv, grid and
  size (run layout-short-8016165, stopped by the out-of-memory killer; run
  timing-short-8016165, cut off by the machine's restart). Revision short
  was not rebuilt after the restart.
* Better tests for the mutant survivors 92, 99 and 102.
