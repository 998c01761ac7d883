==========================================================
Fixes from the whole sign-off of flow-841839a (2026-12-21)
==========================================================

The whole sign-off of flow-841839a (run whole-841839a) failed DRC, slack
and electrical. Each miss was traced to its cause in the sign-off's report
and the layout, and the fixes went into one flow run, judged at the router
and on the extracted wires before the whole sign-off ran again. Timing is
at SS for setup and FF for hold, with 5% derates and 10% on the macros.
Runs at 8 threads.

Shift hold on the crossings
===========================

Cause: whole-841839a read shift hold of -161.5 ps at SS, -150.6 ps at TT
and -148.0 ps at FF at 57 ends, all from the stream buffer's Gray pointers
(``drain_pointer_gray``) into their synchronizers' first stages. The shift
constraints timed core_clk and mem_clk together with no exception, and said
that no functional path crosses between them, which is wrong: the crossings
are in the netlist in either mode, and a flip-flop's data pin is timed in
shift too.

Fix (eccd281): the shift constraints take the functional mode's crossing
exceptions, a bound of one core_clk period with ``-ignore_clock_latency``
and no hold check, both ways. Each scan chain holds flip-flops of one clock
(the chains are stitched per clock domain), so no shift path crosses. No
layout script reads the shift constraints, so the layout does not change.
The early sign-off of the placed design of flow-fb5a01b (run
early-fb5a01b) passes sdc, constrained and exceptions with them: 14
exceptions, all matching paths.

Grid via stacks (DRC)
=====================

Cause: whole-841839a found 281 M6.W.2 markers (M6 over 640 nm wide) on 206
of 1,026 windows. Each lay on a pad of a via stack from an M5 ladder to a
1.6 um M8 strap: the stack's V5 to V7 arrays had 20 or 21 rows of cuts at
the 0.078 um pitch, so its M6 pad was 0.288 by 1.536 um, read from the
grid's vias on the floorplan database. The 21 V7.M7.EN.1 markers lay at the
macro grid's stacks, where the V7 array was as tall as the M8 strap (1.6
um) and its end cuts stood outside the M7 pad of the stack below.

Fix (2cf4445): both M5-to-M8 connections take ``-max_rows 6``. The stack's
vias on the new floorplan database have M6 and M7 pads 0.444 um tall and
their V7 cuts within the M7 pads (0.011 um at the ends), read with the same
script. Sign-off's DRC judges it in whole-5e70e34.

Port buffers and scan_en slew (electrical)
==========================================

Cause: whole-841839a failed electrical on 2,054 ports that met logic with
no buffer between, and on scan_en slew of 481 ps against 320 ps at SS at
121 pins. The flow put no buffer on the ports. scan_en reached its pins
through ten repair inverters, the last an INVx2 driving 15 scan enable pins
and a buffer: the functional constraints hold scan_en at 0, and electrical
repair leaves the net of a port under case analysis with all its loads, as
the place-and-route tool's own help for that repair says.

Fix (4a7b937): placement frees scan_en from the case analysis, buffers
every input and output port and repairs, then holds scan_en at 0 again.
Later repairs traded a few port buffers for inverters or hung a gate on a
port's net (20 ports in run ports-1, read from its ECO-stage database with
a scratch script), so the clock and regroute stages give such ports a
buffer again after their last repair (12 at the clock stage and 0 at the
regroute stage of flow-fb5a01b). On the ECO-stage database of ports-1, a
scratch timing session with scan_en free reported no slew or capacitance
miss, and scan_en drove one port buffer.

The port buffers changed more than the electrical check: hold repair needs
far fewer cells at the core port inputs, whose minimum input delay is 0 ps
at the mean clock arrival, and the overflow and setup on the port paths
fell with them (table below).

The east read buffer stack (router violations)
==============================================

Cause: run ports-1 left 12 violations after detailed routing, 10 of them
V4 cut spacing at x = 530.112 to 530.136 um, on the nets into the write
mask pins of the read buffer stack flush with the east core edge, at a
1.152 um pitch. The one violation of flow-841839a was of the same kind at
the same stack. That stack is the only macro placed by the core edge rather
than on the site grid, at x = 530.128 um, and the centres of its west pins
(24 nm squares on M4) stood 16 nm east of an M5 track (M5 tracks at
0.012 + 0.048 k um). The write buffers, the same macro facing the same way
at x = 465.436 um, have their pins' centres 28 nm east of a track, and no
violation lay there in any run.

Trial ports-2 put the pins' centres on a track (x = 530.112 um): detailed
routing left 635 violations, 633 of them in that stack's column (metal
spacing, end-of-line keep-out and shorts on M5), since every pin then wanted
the same track. Fix (fb5a01b): the stack stands as the write buffers do,
at x = 530.092 um, 36 nm inside the core edge. The floorplan check counted
that gap as a channel too narrow; a gap narrower than one site holds no
cell, so it now counts as closed, and the check's failing case also moves
the stack 1 um west, where the check reports macro_channels as it must.

Results
=======

Run flow-fb5a01b is ``make final`` on commit fb5a01b from the synthesized
netlist of ci-cbb37fa (same inputs), 41 minutes to the merged GDS. Run
ports-1 is the same flow without the stack's move (commits 2cf4445 and
4a7b937 with the port fix-up of 4a7b937 missing), and ports-2 the trial
above.

=========================================  ==============  ============  ============  ==============
Figure                                     flow-841839a    ports-1       ports-2       flow-fb5a01b
=========================================  ==============  ============  ============  ==============
Port buffers at placement                  none            10,696        10,686        10,658
Area after placement                       52,638 um2      53,498 um2    53,552 um2    53,515 um2
Hold cells after the clock stage           46,061          24,184        25,595        30,762
Setup WNS after the clock stage            -41.2 ps        +0.2 ps       +0.1 ps       -36.9 ps
Overflow after the clock trees             1,926           950           1,083         1,088
Overflow after the repair on global        1,802           858           916           948
routes
Violations left by detailed routing        1               12            635           0
Detailed route, wall                       19 min          5.1 min       2.6 min       4.9 min
Setup WNS on the extracted wires           -35.2 ps        -8.6 ps       -2.3 ps       -7.8 ps
Setup TNS on the extracted wires           -226 ps         -44.8 ps      -3.7 ps       -77.0 ps
Hold WNS at FF on the extracted wires      +4.5 ps         +7.3 ps       +4.9 ps       +5.2 ps
Shift hold WNS (scan_en free)              +4.9 ps         +7.3 ps       not read      +5.9 ps
Hold cells in the routed netlist           54,752          not read      not read      40,275
Area after routing                         58,949 um2      58,026 um2    not read      58,397 um2
=========================================  ==============  ============  ============  ==============

The setup miss of flow-fb5a01b after the clock stage (-36.9 ps) comes from
the 12 port buffers put back after that stage's last repair; the regroute
stage's repair takes it to -0.3 ps on the global routes. The worst paths on
the extracted wires are still core port inputs (core_in_data[2915] into an
operand entry of port 45, core_in_type into input_drop_service and
service_valid, core_in_dest into push_mask). The routed design has 313,328
standard cells, 11,194 taps and 1,278,013 fill cells beside the 44 macros,
at 61% of the core.

The worst path shows a weakness of the port buffers: hold repair may
resize any buffer into a delay cell, and 1,855 of the port buffers of the
routed netlist are HB1xp67 or HB2xp67 (read from its DEF). On the
worst path the port buffer of core_in_data[2915] is an HB2xp67 that drives
9.9 fF with a slew of 230 ps and takes 138 ps, and the capturing register
is clocked 60 ps before the mean arrival that the port budgets count from.
Trial ports-3 kept the port buffers out of hold repair's resizing
(set_dont_touch on them around each hold repair, scripts not committed),
from the synthesized netlist of flow-fb5a01b: after the clock stage it had
32,084 hold cells (30,762 in flow-fb5a01b) and 1,121 gcell edges of
overflow (1,088), and on the global routes after their repair setup -0.2 ps (-0.3 ps) and hold +4.6 ps at FF (+2.4 ps). It
was stopped in detailed routing, when the machine had 4 GB of memory left
beside the whole sign-off, so its effect on the extracted wires is not
known.

Own checks on flow-fb5a01b, each run with ``make`` in the build of that run:

* check-floorplan passes, and test-check-floorplan fails the moved pin and
  the moved macro, as it must.
* check-utilization: 55.5% of the core after placement, limit 56.0%.
* check-slvt: 12.5% of the cells, limit 35%.
* scan-shift: 80 chains, 73,894 cells, every chain shifts its pattern;
  test-scan-shift fails on swapped and on cut links.
* check-route: no violation; test-check-route fails both bad cases.
* check-slack: -7.8 ps listed as open; test-check-slack fails slack_worse.
* check-clock: insertion delay 539.0 ps at SS and 409.7 ps at FF, against
  380 ps (a miss, listed); skew 40.2 ps at SS and 47.2 ps at FF, within
  60 ps; port registers within 19.1 and 23.0 ps of the mean, within 30 ps.
  The tree builder reports latency 450.9 to 485.0 ps and 12 levels for
  core_clk. Insertion delay grew from 513.8 ps at SS in flow-841839a; the
  cause is not read yet.
* equivalence-routed (run equiv-routed-fb5a01b): EQUIVALENT with scan_en
  low, 134 s at 4 threads, 6.7 GB.
* early (run early-fb5a01b): ``signoff run --early`` on the placed DEF,
  PARTIAL as such a run is: placement, sdc, constrained and exceptions pass.

Whole sign-off
==============

Run whole-eccd281 (``signoff run signoff/cluster_hub.toml -j 6 --record``
on commit eccd281 and the layout of flow-841839a) was stopped 111 minutes
in, once flow-fb5a01b was routed clean, so that the whole run could judge
the new layout in the session's time. By then lock, design, size,
structure, bench, placement, coverage, equiv, rtl, mutants, lvs and gatesim
had passed, on the layout that the fixes above replace. A first start of
it from another folder gave N/A for lock, since the locked files were not
where that check looks for them; it was stopped at once and started again
from a checkout where that check finds them.

Run whole-5e70e34 (``signoff run signoff/cluster_hub.toml -j 8 --record``
on commit 5e70e34, the layout of flow-fb5a01b) started at 02:27 and was
stopped at the session's end, after about 3 hours 40 minutes, with no
verdict and no runs/signoff.csv. Its six timing sessions (one a mode and
corner, about 25 minutes each) ran one after the other, and the routing
check's strips only once they had ended. The excerpt is
runs/excerpts/whole-5e70e34.txt.

* Pass: lock, design, size, structure, bench, coverage, equiv, rtl,
  crossings, mutants, placement, gatesim, lvs, parasitics, corners, grid.
* DRC, open: 6 markers of V0.M1.AUX.3 inside cells on the 206 sampled
  windows; no M6.W.2 or V7.M7.EN.1 marker is left.
* Slack, open: func setup -2.3 ps at SS at 3 ends (core_in_dest[219] into
  push_mask[15] of port 36). In shift, setup -1,157.8 ps at SS at 3 ends,
  the worst from scan_in[79], and output setup -771.8 ps at 3 ends, the
  worst to scan_out[78]: the shift constraints timed every scan port on core_clk, so the
  ports of the mem_clk chains became crossings under the 680 ps bound of
  eccd281 with their 1,000 ps budget. Commit 6cded36 times them on mem_clk;
  on the extracted wires of flow-fb5a01b the layout flow's own timing then
  reads shift setup +128.3 ps at SS and +418.9 ps at FF, and an early
  sign-off on the placed DEF with those constraints (run early-6cded36)
  passes sdc, constrained and exceptions. Shift hold is met at every corner
  (+6.8 ps at FF), where whole-841839a read -161.5 ps.
* Electrical, failed: slew up to 766.6 ps against 320 ps at SS at 273
  pins, 73 at TT and 62 at FF, in both modes: 215 scan enable pins of the
  operand buses' lane registers and 58 pins of the scan_en tree's buffers.
  Every port has a buffer now. The flow repairs the scan_en tree only at
  placement, and its stage reports hold scan_en at 0, so they do not show
  the miss; a timing session of the layout flow with scan_en free reads
  687.3 ps on the extracted wires of flow-fb5a01b. The next step is an
  electrical repair with scan_en free after the last hold repair, and a
  stage report with scan_en free; neither was made in this session.
* Not judged: routing, power, ir, macros, clocks, sdc, constrained,
  exceptions, goals and record. By the stop, the routing check's first
  three strips (x below 171 um) had found 184 markers of the technology
  LEF's rules: 97 end-of-line keep-out, 17 end-of-line spacing, 41 metal
  spacing, 18 corner spacing and 11 minimum width, where the layout flow's
  detailed route reported none. Their cause is not read yet.
