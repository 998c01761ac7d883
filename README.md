# cluster_hub

The cluster hub is the operand, synchronization and stream hub of one compute
cluster of 64 cores: 8 row and 8 column operand buses, a sync manager with
1,024 lock and barrier objects, four stream engines to an AXI4 memory port,
and a management link. It is a flat block in ASAP7 for 1.47 GHz at SS, with
44 SRAM macros, built in two revisions (`full`, and `short` at 93% of the
height) from one RTL. The specification is [doc/spec.rst](doc/spec.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
plan review is kept in [doc/design_review.rst](doc/design_review.rst).

![Routed cluster_hub, revision full](doc/images/cluster_hub_final.png)

The picture shows the routed and filled layout of run `flow-42c1ebf` (made
by `make picture`). The placed design of run `flow-028b411` is
[doc/images/cluster_hub_place.png](doc/images/cluster_hub_place.png) (made by
`make pictures`): sync tables at the west end, stream buffers at the east
end, bus queue macros in the middle band, north and south pins in
core-column order. The router's overflow map of the same run is
[doc/images/cluster_hub_groute_overflow.png](doc/images/cluster_hub_groute_overflow.png).
The routed layout of revision short, run `short-2f449ce`, is
[doc/images/cluster_hub_short_final.png](doc/images/cluster_hub_short_final.png)
(made by `make picture REVISION=short`).

## Targets and results

The design has been taken through placement, clock trees, detailed routing,
the ECO stage, fill and a merged GDS at LANES = 1. The figures come from the runs
named in the last column; [runs/](runs/) has the run table, the commit of
each run and a record of each.

| Target | Limit | Result | Status | Run |
|---|---|---|---|---|
| Sustained operands per lane and cycle | at least 0.98 | 0.9944 (15.91 operands a cycle on 16 lanes) | met | bench-42c1ebf, `test=workload` |
| Uncontended latency, send to receive port | at most 5 cycles | 5 register stages, 6 cycles pin to pin | met | bench-42c1ebf, `test=latency` |
| Bench runs, all together | at most 40 s | 15.9 s for all eleven runs | met | mutants-0ce385c |
| Line and branch coverage of the RTL | at least 90% | 99.36% of lines, 98.22% of branches | met | bench-42c1ebf |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30 and 19 of 20; survivors 23 and 96 argued harmless in runs/2026-12-20-mutants.rst | met | mutants-0ce385c |
| Murphi models | each within 5 minutes | 83 s and 158 s, no error | met | models |
| Synthesized netlist equal to the RTL | proved | EQUIVALENT | met | ci-a4bec7d |
| Synthesized cells | at most 132,000 (sign-off's bar, 1.5 x the 88,000 planned) | 230,251 (229,750 by sign-off's count, buffers and ties aside), with 74,359 flip-flops and 2,971 clock gates | missed | flow-42c1ebf, rest-42c1ebf |
| Placed cells | about 88,000 | 318,904 cells, 11,194 taps and 44 macros after routing | missed | flow-42c1ebf |
| Core, aspect, starting utilization | about 3:1, 52% | 537.4 x 179.3 um (the outline kept since the first full-size layouts), 3.0:1, 52.4% at the floorplan, 55.9% after placement with the port buffers | met | flow-42c1ebf |
| SLVT share of cells | at most 35% | 19.8% in the final layout | met | flow-42c1ebf |
| Setup at SS after placement, core_clk 680 ps | within about 5% of the period, -34 ps | WNS -34.1 ps (5.0%), TNS -364 ps | met | place-006385e |
| Middle cut at the first global route | at most 75% of usable tracks | M4 54%, M6 48% | met | flow-42c1ebf |
| Global route overflow | none before detailed routing | 2,161 gcell edges after the repair on the global routes | open | flow-42c1ebf |
| Setup at SS and hold at FF on the extracted wires | no miss | setup WNS +0.7 ps, TNS 0 after 454 threshold swaps in the ECO stage; hold +0.4 ps at FF; sign-off's timing: setup +5.2 ps (func, SS) and hold +1.1 ps (FF) at worst over both modes and all corners, 42 of 42 items | met | flow-42c1ebf, whole-bf8478b |
| Clock insertion delay of core_clk, final layout on extracted wires | at most 380 ps | 475.1 ps at SS, 340.4 ps at FF, 385.5 ps at TT | open | flow-42c1ebf |
| Clock skew of core_clk, arrivals midway between early and late | at most 45 ps (tree and clock-gate spread) | 42.4 ps at SS, 40.6 ps at FF, 38.6 ps at TT | met | flow-42c1ebf |
| Clock skew of core_clk with the 5% derates, less the common path | at most 60 ps | 91.3 ps at SS, 68.7 ps at FF, 74.6 ps at TT | open | flow-42c1ebf |
| Port registers of core_clk from the mean arrival | at most 30 ps | 19.1 ps at SS, 14.4 ps at FF, 14.3 ps at TT | met | flow-42c1ebf |
| Clock pin slew of core_clk at TT | at most 60 ps | 44.3 ps at registers and macros, 92.4 ps at clock gates (16 of 2,799 over) | open | flow-42c1ebf |
| Detailed routing | no violation | no violation, no router wire on M1 | met | flow-42c1ebf |
| Scan enable slew on the extracted wires, scan_en free | at most 320 ps | 294.8 ps at worst (890.7 ps in flow-fb5a01b) | met by the flow's timing | flow-e3d1cd8 |
| Routed netlist equal to the RTL | proved | EQUIVALENT with scan_en low, the final netlist in 57 s; sign-off's equivalence check passes | met | flow-42c1ebf, rest-42c1ebf |
| Scan chains | about 1,000 flip-flops at most, one clock each | 80 chains in the final netlist, 77 on core_clk and 3 on mem_clk, at most 936 flip-flops; every chain shifts its pattern on its own clock with the other clock still | met | flow-42c1ebf |
| Floorplan, pins, macros, layers (own check) | no miss | no miss; fails on a moved pin and a moved macro as it must | met | flow-42c1ebf |
| Pins of revision short against revision full | north, east and west pins in place, south pins at their x and in their order | 4,928 north, 700 east and 295 west pins in place and 4,928 south pins at their x and in their order, 12.96 um north, on the final layouts of both revisions; fails on a moved west pin and a moved south pin as it must | met | flow-42c1ebf, checks-short-2f449ce |
| Revision short: height, utilization | 93% of the height, utilization about 58% | 537.4 x 166.3 um, 56.4% at the floorplan, 60.3% after placement (the floorplan check's window ends at 60.1%), 65.1% in the final layout | open | short-2f449ce, checks-short-2f449ce |
| Revision short: routing, setup and hold on the extracted wires | no violation, no miss | no violation from 5,072 gcell edges of overflow; setup +4.8 ps at SS after 80 threshold swaps, hold +6.8 ps at FF; sign-off's timing: setup +6.6 ps (func, SS) and hold +5.7 ps (FF), 42 of 42 items | met | short-2f449ce, slack-short-2f449ce |
| Revision short: sign-off's DRC and LVS | no marker, no mismatch | DRC 3 of 3 items, LVS 7 of 7 | met | drclvs-short-2f449ce |
| Revision short: static IR drop per rail | at most 3% | VDD 2.39% (16.7 mV), VSS 2.53% (17.7 mV) | met | ir-short-2f449ce |
| Revision short: sign-off's other checks | as for revision full | lock, design, bench, coverage, mutants, structure, equivalence, gate simulation, crossings, placement, power, grid, corners, macros and routing pass; electrical misses at the first two reset tree buffers, slew 0.3388 and 0.3275 ns against 0.32 ns at SS; size open as for revision full; the audit of sdc, constrained, exceptions and clocks times out; no whole run has given a verdict or written the record | open | whole-short-8da91ab, rest-short-887103e, audit-short-887103e |
| Revision short: scan chains, routed equivalence, SLVT share | as for revision full | 80 chains shift, EQUIVALENT, SLVT 12.3% | met | checks-short-2f449ce |
| Revision short: clock of core_clk on the final layout | as for revision full | insertion 427.8 ps at SS; skew midway 48.8 ps at SS, with derates 93.3 ps at SS; clock pin slew at TT 58.4 ps at most; port registers 21.6 ps from the mean at most | open | checks-short-2f449ce |
| Utilization of the final layout (own check) | at most 56%, the check's window above the starting 52% | 61.5% of the core without fill (55.9% after placement) | open | flow-42c1ebf |
| Static IR drop per rail | at most 3% | VDD 2.15% (15.1 mV, at macro_clock_buffer_62), VSS 2.12% (14.9 mV), with the specification's macro powers | met | whole-bf8478b |
| GDS, whole sign-off, DRC, LVS, power | specification sections 15 and 16, SIGNOFF PASS | GDS made; SIGNOFF OPEN: 23 checks pass (DRC, LVS, slack, IR, routing, electrical, macros, power and the rest), and size, SDC, constrained, exceptions and clocks are open, all listed (the last four as tool:, their audit session times out) | open | whole-bf8478b |

## What is closed and what is open

Closed: the whole RTL at full size (64 core ports, 16 buses, 1,024 sync
objects, 4 engines, 256-bit AXI, all 44 macros behind wrappers), the
specification, interface and review table, the two Murphi models, the
reference model and the self-checking bench with all eleven runs passing,
coverage, the mutant check, the four-state simulation from X through both
resets, the scan shift through every chain of the final netlist, constraints
for both modes, synthesis with equivalence, and placement within the placed
timing goal, with the middle cut inside its budget
(runs/2026-12-20-placement-timing.rst). The routed layout of `flow-42c1ebf`
reaches a merged GDS with no violation left by detailed routing, setup and
hold met on the extracted wires, port registers within 30 ps of the mean
clock arrival, and its netlist proved equal to the RTL. Its whole
sign-off passes DRC, LVS, timing, routing and the IR drop with the
specification's macro powers, and ends SIGNOFF OPEN with only the listed
items open (whole-bf8478b). Detailed routing draws no wire on M1 and reaches the cells' pins through V1, and the ECO stage repairs the
last setup misses by threshold swaps, which need no new wire. The three
stream unit faults of a memory reset during decode, stale write words with a
reused tag and the delivery rate are repaired, each with a bench run that
failed before its repair.

RTL freeze: the RTL is frozen at commit 087c1db. From then on an RTL change
needs a reason from a report, a review or a failing test, written in its
commit and in runs/.

Open, each listed in [signoff/pending](signoff/pending) with its figure:

* The whole sign-off of revision full (whole-bf8478b, 4 hours 47 minutes
  at -j 4, on the layout of `flow-42c1ebf`) ended SIGNOFF OPEN: 23 checks
  pass, and only size, sdc, constrained, exceptions and clocks are open,
  each listed (runs/2026-12-23-whole-signoff.rst).
* sdc, constrained, exceptions and clocks end in an error: their shared
  audit session, one a mode, runs to sign-off's time-out of 60 minutes at
  the run's patience of 3, having done about 1,450 (func) and 1,528 (shift)
  of the design's 10,853 ports in whole-bf8478b, so it would need about 7
  hours a mode.
  They are listed with reasons that start with 'tool:'; sign-off's early
  mode on the placed design (`make early`, in CI) passes sdc, constrained
  and exceptions, and the project's clock check (`make check-clock`)
  stands in for clocks.
* On the extracted wires of the final layout, the core_clk tree reaches
  its latest sink 475.1 ps after the pin at SS and 385.5 ps at TT, against
  380 ps. The trunk of the plan is not built, since no trunk trial was
  shorter than the tree builder's own tree.
* The core_clk skew with the 5% derates misses at every corner (91.3 ps at
  SS against 60 ps), because the worst pair parts at a third-level buffer,
  whose own spread of early and late (21.5 ps at SS) is the only credit, so
  the derates on the rest of both paths take more than the 15 ps that the
  specification allows for on-chip variation. Midway between early and
  late the skew is within its 45 ps.
* At TT the clock pins of 16 of the 2,799 clock gates of core_clk see more
  than 60 ps of slew, at most 92.4 ps (`u_stream_unit.g_group[6]`).
  Registers and macros see at most 44.3 ps.
* The global route overflows by 2,161 gcell edges when detailed routing
  starts, nearly all horizontal, though detailed routing leaves no
  violation; the grid that holds the IR drop takes M4 and M6 tracks for
  its stacks. The ECO stage changes no
  wire on the routed database, since every change of wires tried there made
  the route worse; the timing repairs that change wires run on the global
  routes instead.
* The final layout fills 61.5% of the core without fill cells, over the
  utilization check's window of 56%, which is drawn around the starting
  52% (55.9% after placement).
* The size target is missed: the design is about 3.6 times the required
  88,000 placed cells (318,904 cells after routing in `flow-42c1ebf`,
  41,460 of them hold cells), and sign-off's size check fails at 229,750
  synthesized cells against its bar of 132,000. The buffers that the
  specification requires at 64 ports hold 46,720 flip-flops in the ports
  alone (runs/2026-12-20-size-decision.rst).
* Revision short is routed with no violation and meets setup and hold on
  its extracted wires (short-2f449ce), and the project's part of
  `make signoff` ran on it (checks-short-2f449ce). Its utilization (60.3%
  after placement, 0.2 points over the floorplan check's window, and 65.1%
  at the end) and its clock tree miss as revision full's do. No whole
  sign-off of it has given a verdict. Run in parts, every check passes
  except size and the audit, as on revision full, and electrical, where
  the first two reset tree buffers see 0.3388 and 0.3275 ns of slew at SS
  against 0.32 ns (rest-short-887103e); a buffer beside the reset gate is
  the repair for the next layout (runs/2026-12-23-short-signoff.rst). No
  run has yet written revision short's record.

The power grid climbs from the M1 and M2 rails to the M8 and M9 straps
through M5 ladders and M5 straps over the macros, because the grid
generator did not build the plan's direct via stacks. The stacks from M5 to
M8 are held to six rows of cuts, so that their M6 pads stay within M6's
width limit. Ladders and M9 straps stand 10.8 um apart for each net, M8
straps 5.4 um, and the macro straps are 0.312 um wide (flow/pdn.tcl).
Sign-off's IR check reads VDD 2.15% and VSS 2.12% on the layout of
flow-42c1ebf, against 3% (run whole-bf8478b). Its stacks take M4 and M6
tracks from the router, and the global route ends with 2,161 gcell edges of
overflow, although detailed routing leaves no violation.

Known limitations of the design are listed in the specification's section
on them. Two mutants survive the mutant check, with the reason in
runs/2026-12-20-mutants.rst. The block is one flat level, so flat timing
across levels is the level's own timing. Figures that rest on the macros'
typical-only views are estimates. The stacked macros of the `short`
revision keep two halos between them, since the router could not reach
the pins at the seam of two abutted macros
(runs/2026-12-22-short-revision.rst).

## Building

The Makefile drives every step, and each stage reruns only when the sums of
its inputs change.

| Target | What it does |
|---|---|
| `make lint` | Verilator, Yosys and the synthesis tool's lint at LANES = 1 and 2 |
| `make bench` | sign-off's lock, design, bench, coverage and mutant checks (the eleven testbench runs) |
| `make four-state`, `make test-four-state` | a four-state simulation from X through both resets, and its failing cases |
| `make synth` | synthesis to `build/synth/cluster_hub.v` |
| `make placement` | floorplan, macros, pins, power grid, scan, placement, reset tree and setup repair |
| `make place` | the same, then a first global route with its congestion report |
| `make check-floorplan`, `make test-check-floorplan` | the floorplan and scan targets on the placed design, and its failing case |
| `make check-utilization`, `make test-check-utilization` | utilization of the core by cell class, and its failing case |
| `make scan-shift`, `make test-scan-shift` | a pattern shifted through every scan chain of a netlist (`SCAN_STAGE`, by default the final netlist; CI shifts the ECO stage's `7_eco`), each chain on its own clock, and its failing cases |
| `make clock` | clock trees of both clocks, then setup and hold repair |
| `make check-clock`, `make test-check-clock` | insertion delay, skew midway and with derates, port register spread and clock pin slew of core_clk, on the final DEF with the extracted SPEF of each corner at SS, FF and TT, and its failing cases |
| `make check-slvt`, `make test-check-slvt` | the SLVT share of the cells, and its failing case |
| `make regroute` | the global route after the clock trees, with antenna repair, the last setup repair, an electrical repair with `scan_en` free, and the last hold repair |
| `make route`, `make eco`, `make final` | detailed routing, extraction, threshold swaps for the last setup misses and timing of the routed design with its leftover violations, then fill, SPEF, netlist, DEF and the merged GDS |
| `make test-vt-swap` | the ECO stage's check that only threshold swaps changed the routed design, on its good and bad cases |
| `make check-route`, `make test-check-route` | the router's leftover violations against `signoff/pending`, and its failing cases |
| `make check-slack`, `make test-check-slack` | the worst setup and hold slack on the extracted wires against `signoff/pending`, and its failing case |
| `make picture`, `make pictures` | the final layout, and the placed layout with its overflow map, into doc/images |
| `make early` | sign-off's early check of constraints and taps on the placed DEF |
| `make equivalence` | proves the synthesized netlist equal to the RTL |
| `make equivalence-routed`, `make test-equivalence-routed` | proves a routed netlist (`ROUTED_STAGE`, by default the final netlist; CI proves the ECO stage's `7_eco`) equal to the RTL with `scan_en` low, and its failing case |
| `make model` | the two Murphi models of the lock and barrier protocol (outside CI) |
| `make compare-pins`, `make test-compare-pins` | the pins of the two revisions' DEFs (`PINS_STAGE`, by default the final layouts; CI compares the floorplans), and its failing cases |
| `make signoff` | both revisions rebuilt to GDS, then on each the scan shift of the final netlist, the floorplan, clock, utilization and SLVT checks, the routed equivalence and the sign-off command; the four-state simulation once, and the pin comparison of the final layouts |
| `make signoff-run` | the sign-off command alone on the final layout of `REVISION` |

`REVISION=short` builds the short revision. `build/` may be a link to a
folder outside the checkout. `.ci/run` runs the checks of CI in order and
installs the packages it needs.

## Tools

The project needs:

* `signoff`, the sign-off command, configured in [signoff/](signoff/). Only
  its verdict SIGNOFF PASS is a sign-off.
  Its checks sdc, constrained, exceptions and clocks can't finish on this
  design within the command's own time-out (rows in signoff/pending whose
  reason starts with 'tool:'): sign-off's early mode on the placed design
  (`make early`) stands in for the first three, and the project's clock
  check (`make check-clock`) for clocks. Its routing check passes on the
  layout of `flow-42c1ebf` in version 1.6d (whole-bf8478b).
  A whole run of this design needs -j 4 (more runs out of memory) and
  about 5 hours. `make signoff` runs it once for each revision, as
  `signoff run signoff/cluster_hub.toml -D revision=short -D
  revision_suffix=-short` for the short one, which runs under the name
  `cluster_hub-short`, so each revision has its own rows in
  signoff/pending and its own figures in runs/signoff.csv.
* The synthesis, place-and-route, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), with their versions and the step
  each one runs.
* OpenROAD (pictures and the floorplan check), KLayout, Verilator, Yosys with
  `read_slang`, Rumur (models only) and the ASAP7 platform of the open flow
  in `$FLOW_HOME/platforms/asap7`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; macros, clock gates and synchronizers behind wrappers |
| `models/` | simulation models of the three macros and the clock gate, written from their pins |
| `tb/` | the self-checking testbench, its reference model, the four-state and scan shift benches |
| `model/` | Murphi models of the sync protocol and its pipeline |
| `constraints/` | SDC of the modes `func` and `shift` (ps, fF) |
| `flow/` | the layout flow, one Tcl script per stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and `signoff/pending` |
| `tools/` | everything that names the four main tools |
| `doc/` | specification, interface, review table, pictures |
| `runs/` | the run table and run records |
| `tests/cases/` | inputs that the project's checks are tested with |
