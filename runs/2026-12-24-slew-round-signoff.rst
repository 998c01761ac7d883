=================================================================
Slew round in the ECO stage, and the whole sign-off (2026-12-24)
=================================================================

Slew round
==========

Sign-off's electrical check on the layout of flow-8016165 (run
whole-57b85b2) had one pin over the slew limit in both modes at SS:

::

  fail slew/func/SS: 1 pins over; worst hold252891/Y 0.3345 ns (at most 0.32)

The hold buffer hold252891 (HB1xp67_ASAP7_75t_R) drives raddr_in[2] of
both queue macros of operand bus 5. The ECO stage swapped thresholds for
setup only. Commit fed47e9 adds the slew round of run slewround-57b85b2
to the ECO stage (flow/eco.tcl, after the setup swaps): each driver of a
pin over its slew limit goes to its faster twin while hold through it
stays at the hold margin, and the round is undone whole if it leaves more
slew violations, worse setup under the margin or worse shift hold under
the hold margin.

Layouts
=======

flow-fed47e9 is ``make final`` on commit fed47e9 (8 threads). The stamps
of that commit found every stage up to detailed routing up to date, so it
ran the ECO stage and the final stage on the routed database of
flow-76ef300 (the rebuild of flow-8016165). short-fed47e9 is ``make final
REVISION=short`` (6 threads) on the same commit from the global route of
its own build, which the machine's restart had stopped after that stage.
The ECO stage's report of each:

==========================  ================  ================
Figure                      flow-fed47e9      short-fed47e9
==========================  ================  ================
Setup swaps                 1,400             77
Slew violations before      1                 0
Slew swaps                  1 (hold252891     0
                            to HB1xp67 SL)
Setup WNS at SS             +5.0 ps           +5.2 ps
Hold WNS at FF              +3.6 ps           +5.5 ps
Shift hold, worst           3.6 ps            5.5 ps
Routing violations          0                 0
Overflow at detailed route  3,180             7,361
==========================  ================  ================

Every figure but the slew swap is that of flow-8016165 and short-8016165.
The project's checks of make signoff on both (run checks-fed47e9) give the
figures of checks-8016165 again. Routed equivalence (EQUIVALENT) and the
scan shift of 80 chains pass on both revisions, and so do check-route,
check-slack, check-slvt and the pin comparison. check-clock misses as
listed, at SS:

========================================  ============  =============  =======
Figure at SS                              flow-fed47e9  short-fed47e9  Limit
========================================  ============  =============  =======
Insertion delay, latest sink              419.7 ps      426.4 ps       380 ps
Skew, midway arrivals                     43.7 ps       42.0 ps        45 ps
Skew with derates, common path credit     97.7 ps       86.5 ps        60 ps
Port registers, spread from mean          21.6 ps       20.1 ps        30 ps
========================================  ============  =============  =======

At TT the clock pins of 4 clock gates are over 60 ps in each revision
(60.8 ps and 62.6 ps at worst).

Whole sign-off
==============

Run whole-c4ae0c2 is ``signoff run signoff/cluster_hub.toml -j 4
--record`` on commit c4ae0c2 and the layout of flow-fed47e9, from a clean
clone, started at 01:59. Commit c4ae0c2 took the electrical, power and ir
rows off the pending list, since the slew round and the patience of 4
were expected to mend them. It was stopped at the session's end after
about 5 hours 40 minutes with no verdict. The status lines printed until
then are kept in excerpts/whole-c4ae0c2.txt. The table compares them with whole-57b85b2 on
flow-76ef300.

===========  ======================================  ======================================
Check        whole-57b85b2 (flow-76ef300)            whole-c4ae0c2 (flow-fed47e9)
===========  ======================================  ======================================
electrical   open, hold252891/Y 0.3345 ns against    pass, 13 of 13 items; worst slew at
             0.32 ns at SS in both modes             SS 0.2864 ns (rebuffer133122/A)
power        error, activity build past its          pass, 4 of 4 items (activity build
             60-minute time-out                      70 minutes at patience 4)
slack        pass, 42 of 42, setup +2.5 ps at SS,    pass, 42 of 42, the same slacks
             hold +2.7 ps at FF
drc, lvs     pass, drc 3 of 3 items on 206 windows,  pass, drc 3 of 3 items on 206
             lvs 7 of 7 items                        windows, lvs 7 of 7 items
others       lock, design, structure, equiv,         the same pass, except macros (not
             coverage, bench, placement, rtl,        judged); size open on its row
             mutants, gatesim, crossings, grid,
             parasitics, corners, macros pass;
             size open
not judged   routing, ir, the constraint audit,      macros, routing, ir, the
             goals, record                           constraint audit, goals, record
===========  ======================================  ======================================

The power check's figure is written only in the run's report at its end,
which was not reached, so no power figure is given here.

Revision short
==============

Run drclvs-short-fed47e9 is ``signoff run signoff/cluster_hub.toml -D
revision=short -D revision_suffix=-short --only drc,lvs -j 2`` on
short-fed47e9, beside the whole run. lvs passes 7 of 7 items (1,190 s) and
drc 3 of 3 on 184 of the die's 918 windows (9,069 s). Its electrical,
slack, IR drop and other checks did not run, since they need the memory
that the whole run of revision full held.

Not run
=======

* The whole run's macros, routing, ir, constraint audit (sdc,
  constrained, exceptions, clocks, whose sessions had started at 06:22
  with their 80-minute time-out), goals and record, and so its verdict and
  runs/signoff.csv.
* The gate-level simulation of the held-tag cases of stream_stale_stop,
  since the whole run judged the bench of commit c4ae0c2, before them
  (runs/2026-12-24-stale-mutants.rst).
* Revision short's electrical, slack, IR drop and the rest of its
  sign-off, and its whole run.
