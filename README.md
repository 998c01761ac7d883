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

The picture shows the routed and filled layout of run `flow-d7d50fe` (made
by `make picture`). The placed design of the same run is
[doc/images/cluster_hub_place.png](doc/images/cluster_hub_place.png) (made by
`make pictures`): sync tables at the west end, stream buffers at the east
end, bus queue macros in the middle band, north and south pins in
core-column order. The router's overflow map of the same run is
[doc/images/cluster_hub_groute_overflow.png](doc/images/cluster_hub_groute_overflow.png).
The routed layout of revision short, run `short-d7d50fe`, is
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
| Bench runs, all together | at most 40 s | 38.0 s for the twelve runs in sign-off's Verilator build after the build, with three sign-off runs beside them; `test=stream_stale_stop`, with case 8, takes 9.4 s of it | met | bench-213658a |
| Line and branch coverage of the RTL | at least 90% | 99.36% of lines, 98.22% of branches on the RTL before the stale-word mend; sign-off's coverage check passes 3 of 3 items on main's RTL, whose percentages were not printed before its run was stopped | met | bench-42c1ebf, whole-57b85b2 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30 and 19 of 20; survivors 23 and 98 argued harmless in runs/2026-12-20-mutants.rst; the three survivors of whole-57b85b2 in the stale-word mend (92, 99, 102) are caught by the held-tag cases of `test=stream_stale_stop` (runs/2026-12-24-stale-mutants.rst) | met | mutants-9bda6fc |
| Murphi models | each within 5 minutes | 83 s and 158 s, no error | met | models |
| Synthesized netlist equal to the RTL | proved | EQUIVALENT | met | ci-a4bec7d |
| Synthesized cells | at most 132,000 (sign-off's bar, 1.5 x the 88,000 planned) | 236,146, with 74,964 flip-flops and 3,047 clock gates; sign-off's count (buffers and ties aside) was 235,706 on the netlist before d7d50fe and has not run on this one | missed | flow-d7d50fe, whole-c4ae0c2 |
| Placed cells | about 88,000 | 325,161 cells, 11,194 taps and 44 macros after routing | missed | flow-8016165 |
| Core, aspect, starting utilization | about 3:1, 52% | 537.4 x 179.3 um (the outline kept since the first full-size layouts), 3.0:1, 54% at the floorplan by the floorplan stage's count, 56.7% after placement with the port buffers, over the checks' window of 56% (listed) | open | flow-d7d50fe |
| SLVT share of cells | at most 35% | 11.0% in the final layout | met | checks-d7d50fe |
| Setup at SS after placement, core_clk 680 ps | within about 5% of the period, -34 ps | WNS -34.1 ps (5.0%), TNS -364 ps | met | place-006385e |
| Middle cut at the first global route | at most 75% of usable tracks | M4 54%, M6 49% | met | flow-8016165 |
| Global route overflow | none before detailed routing | 3,318 gcell edges after the repair on the global routes | open | flow-d7d50fe |
| Setup at SS and hold at FF on the extracted wires | no miss | setup WNS +0.7 ps, TNS 0 after 269 threshold swaps in the ECO stage, 5 of them registers; hold +6.4 ps at FF; sign-off's func SS timing session reads setup -3.0 ps on the same path (order_entry[0] of port 15 to copy_data[7] of bus 1) and hold +15.6 ps at SS, from its report, before the run was stopped | missed | flow-d7d50fe, timing-d7d50fe |
| Clock insertion delay of core_clk, final layout on extracted wires | at most 380 ps | 393.6 ps at SS, 280.7 ps at FF, 318.1 ps at TT | open | checks-d7d50fe |
| Clock skew of core_clk, arrivals midway between early and late | at most 45 ps (tree and clock-gate spread) | 38.9 ps at SS, 32.8 ps at FF, 31.2 ps at TT | met | checks-d7d50fe |
| Clock skew of core_clk with the 5% derates, less the common path | at most 60 ps | 89.2 ps at SS, 64.1 ps at FF, 68.6 ps at TT | open | checks-d7d50fe |
| Port registers of core_clk from the mean arrival | at most 30 ps | 15.4 ps at SS, 13.5 ps at FF, 11.2 ps at TT | met | checks-d7d50fe |
| Clock pin slew of core_clk at TT | at most 60 ps | 43.4 ps at registers and macros, 52.2 ps at clock gates | met | checks-d7d50fe |
| Detailed routing | no violation | no violation | met | flow-d7d50fe |
| Scan enable slew on the extracted wires, scan_en free | at most 320 ps | 294.8 ps at worst (890.7 ps in flow-fb5a01b) | met by the flow's timing | flow-e3d1cd8 |
| Routed netlist equal to the RTL | proved | EQUIVALENT with scan_en low, the final netlist; sign-off's equivalence check has not run on this layout | met | checks-d7d50fe |
| Scan chains | about 1,000 flip-flops at most, one clock each | 80 chains in the final netlist, at most 944 flip-flops; every chain shifts its pattern on its own clock with the other clock still, with the trace of commit 533ed7f | met | checks-d7d50fe |
| Floorplan, pins, macros, layers (own check) | no miss | no miss but the listed utilization after placement; fails on a moved pin and a moved macro as it must (its failing cases run in CI) | met | checks-d7d50fe |
| Pins of revision short against revision full | north, east and west pins in place, south pins at their x and in their order | 4,928 north, 700 east and 295 west pins in place and 4,928 south pins at their x and in their order, 12.96 um north, on the final layouts of both revisions; fails on a moved west pin and a moved south pin as it must (its failing cases run in CI) | met | checks-d7d50fe |
| Revision short: height, utilization | 93% of the height, utilization about 58% | 537.4 x 166.3 um, 58% at the floorplan by the floorplan stage's count, 60.9% after placement (the floorplan check's window ends at 60.1%, listed), 66.0% in the final layout | open | short-d7d50fe, checks-d7d50fe |
| Revision short: routing, setup and hold on the extracted wires | no violation, no miss | no violation from 5,692 gcell edges of overflow; setup +5.1 ps at SS after 181 threshold swaps, hold +7.3 ps at FF by the flow's timing; sign-off's slack check has not judged this layout | open | short-d7d50fe |
| Revision short: sign-off's DRC and LVS | no marker, no mismatch | not judged on short-d7d50fe (decks-short-d7d50fe was stopped after 54 of 184 drc windows); on the layout of short-fed47e9, DRC 3 of 3 items on 184 of 918 windows and LVS 7 of 7 | open | decks-short-d7d50fe, drclvs-short-fed47e9 |
| Revision short: static IR drop per rail | at most 3% | not run on the layouts of short-8016165, short-fed47e9 and short-d7d50fe; VDD 2.39% (16.7 mV) and VSS 2.53% (17.7 mV) on the earlier layout of short-2f449ce | open | ir-short-2f449ce |
| Revision short: sign-off's other checks | as for revision full | lock, structure, equiv and grid pass and size is open (235,706 cells) on short-8016165; the other checks have not judged it, and none has judged short-d7d50fe | open | layout-short-8016165 |
| Revision short: scan chains, routed equivalence, SLVT share | as for revision full | 80 chains shift, EQUIVALENT, SLVT 11.1% | met | checks-d7d50fe |
| Revision short: clock of core_clk on the final layout | as for revision full | not measured on short-d7d50fe; on the layout of short-fed47e9, insertion 426.4 ps at SS, skew midway 42.0 ps at SS (45.0 ps at FF), with derates 86.5 ps at SS, clock pin slew at TT 62.6 ps at clock gates (4 over 60 ps) and 42.8 ps at registers and macros | open | checks-fed47e9 |
| Utilization of the final layout (own check) | at most 56%, the check's window above the starting 52% | 60.7% of the core without fill (56.7% after placement) | open | flow-d7d50fe |
| Static IR drop per rail | at most 3% | not judged on the layouts of flow-fed47e9 and flow-d7d50fe: whole-c4ae0c2 was stopped before its ir check ended; VDD 2.15% and VSS 2.12% on the earlier layout of flow-42c1ebf | open | whole-c4ae0c2, whole-bf8478b |
| GDS, whole sign-off, DRC, LVS, power | specification sections 15 and 16, SIGNOFF PASS | GDS made for flow-d7d50fe; no whole run on it: lvs 7 of 7 and bench 16 of 16 pass, setup -3.0 ps in the func SS timing session (listed), drc stopped after 57 of 206 windows; on the former layout flow-fed47e9 the whole run whole-c4ae0c2 was stopped after about 5 hours 40 minutes with 19 checks passed and size open | open | lvs-d7d50fe, bench-213658a, timing-d7d50fe, whole-c4ae0c2 |

## What is closed and what is open

Closed: the whole RTL at full size (64 core ports, 16 buses, 1,024 sync
objects, 4 engines, 256-bit AXI, all 44 macros behind wrappers), the
specification, interface and review table, the two Murphi models, the
reference model and the self-checking bench with all twelve runs passing,
coverage, the four-state simulation from X through both resets, the scan
shift through every chain of the final netlist, constraints for both modes,
synthesis with equivalence, and placement with the middle cut inside its
budget (runs/2026-12-20-placement-timing.rst). The routed layouts of
`flow-d7d50fe` and `short-d7d50fe` are the layouts of main. Both reach a
merged GDS with no violation left by detailed routing, and setup and hold
met on the extracted wires by the flow's timing (setup +0.7 ps at SS on
revision full, +5.1 ps on revision short). Detailed routing reaches
the cells' pins through V1, and the ECO stage repairs the last setup
misses by threshold swaps, which need no new wire, the registers of the
paths still short last. A slew round follows, which swaps each driver of
a pin over its slew limit to a faster threshold while its hold stays at
the margin. It found nothing to swap in `flow-d7d50fe`; in `flow-fed47e9`
it swapped hold252891, and sign-off's electrical check then passed with
no pin over 0.32 ns (whole-c4ae0c2, runs/2026-12-24-slew-round-signoff.rst).

The stream unit faults of a memory reset during decode, the delivery rate
and stale write words are repaired, each with a bench run that failed
before its repair. For stale words, every source core of a write ended by
mem_rst_n now gets a STREAM_DONE with status 2 and stops pushing, the
ports mark the stale words still in their buffers, and the ended tags are
held only until then (runs/2026-12-23-stale-write-stop.rst). Since commit
d7d50fe the tags of ended reads are held as well, since a read's
STREAM_DONE with status 2 also starts a port's mark, and case 8 of
`test=stream_stale_stop` failed before that commit and passes after it
(runs/2026-12-24-read-tag-hold.rst).

RTL freeze: the RTL is frozen at commit 087c1db. From then on an RTL change
needs a reason from a report, a review or a failing test, written in its
commit and in runs/.

Open, each listed in [signoff/pending](signoff/pending) with its figure:

* No whole sign-off has run on the layouts of main, `flow-d7d50fe` and
  `short-d7d50fe`. In parts on `flow-d7d50fe`, lvs passes 7 of 7 items
  (lvs-d7d50fe) and bench 16 of 16 (bench-213658a); the func SS timing
  session of timing-d7d50fe, stopped before any verdict, reads setup
  -3.0 ps on one core port to bus queue path (listed as
  cluster_hub:slack), and drc was stopped after 57 of 206 windows. The last whole run, whole-c4ae0c2 on the
  former layout `flow-fed47e9`, passed 19 checks and was stopped at the
  session's end after about 5 hours 40 minutes, before macros, routing,
  ir, the constraint audit, goals and record were judged (signoff/pending,
  whole_signoff).
* sdc, constrained, exceptions and clocks end in an error: their shared
  audit session, one a mode, runs to sign-off's time-out of 60 minutes at
  a patience of 3, having done about 1,450 (func) and 1,528 (shift) of the
  design's 10,853 ports in whole-bf8478b, so it would need about 7 hours a
  mode, far beyond the 80 minutes of the patience of 4 now set. On the
  layouts of main, whole-57b85b2 and whole-c4ae0c2 were stopped before
  the session ended. The 254 warnings STA-1010 of the func session (no
  common period of core_clk and mem_clk) do not set its pace: the shift
  session, whose clocks share one period and which logs none, traces
  ports no faster (runs/2026-12-24-read-tag-hold.rst).
  They are listed with reasons that start with 'tool:'; sign-off's early
  mode on the placed design (`make early`, in CI) passes sdc, constrained
  and exceptions, and the project's clock check (`make check-clock`)
  stands in for clocks.
* On the extracted wires of the final layout, the core_clk tree reaches
  its latest sink 393.6 ps after the pin at SS, against 380 ps (318.1 ps
  at TT). The trunk of the plan is not built, since no trunk trial was
  shorter than the tree builder's own tree.
* The core_clk skew with the 5% derates misses at every corner (89.2 ps at
  SS against 60 ps), because the worst pair parts at a first-level buffer,
  whose own spread of early and late (10.1 ps at SS) is the only credit, so
  the derates on the rest of both paths take more than the 15 ps that the
  specification allows for on-chip variation. Midway between early and
  late the skew is within its 45 ps.
* Revision short's clock check has not run on `short-d7d50fe`. On
  `short-fed47e9` the clock pins of 4 of its 2,875 clock gates saw more
  than 60 ps of slew at TT, at most 62.6 ps; revision full meets the
  limit on `flow-d7d50fe` (52.2 ps at clock gates).
* The global route overflows by 3,318 gcell edges when detailed routing
  starts, nearly all horizontal, though detailed routing leaves no
  violation; the grid that holds the IR drop takes M4 and M6 tracks for
  its stacks. The ECO stage changes no
  wire on the routed database, since every change of wires tried there made
  the route worse; the timing repairs that change wires run on the global
  routes instead.
* The placed design fills 56.7% of the core, over the floorplan and
  utilization checks' window of 56% around the starting 52%, since the
  stale word marks added 6,100 synthesized cells in the fixed outline, and
  the final layout fills 60.7% without fill cells. Both checks pass these
  figures as listed, and no further.
* The size target is missed: the design is about 3.7 times the required
  88,000 placed cells (325,161 cells after routing in `flow-8016165`,
  42,203 of them hold cells), and sign-off's size check fails at
  235,706 synthesized cells against its bar of 132,000 (whole-c4ae0c2;
  the netlist of d7d50fe has 236,146 cells in all). The buffers
  that the specification requires at 64 ports hold 46,720 flip-flops in
  the ports alone (runs/2026-12-20-size-decision.rst).
* Revision short is routed with no violation and meets setup and hold on
  its extracted wires (`short-d7d50fe`), but sign-off has not judged that
  layout (its drc and lvs run was stopped after 54 of 184 drc windows). On the former layouts, DRC and LVS
  passed on `short-fed47e9`, lock, structure, equiv and grid passed and
  size was open on `short-8016165`, and its IR drop and electrical checks
  were last run on `short-2f449ce`. A whole run of revision full took
  more than the session's time here, so each revision's whole run needs a
  session of its own.

The power grid climbs from the M1 and M2 rails to the M8 and M9 straps
through M5 ladders and M5 straps over the macros, because the grid
generator did not build the plan's direct via stacks. The stacks from M5 to
M8 are held to six rows of cuts, so that their M6 pads stay within M6's
width limit. Ladders and M9 straps stand 10.8 um apart for each net, M8
straps 5.4 um, and the macro straps are 0.312 um wide (flow/pdn.tcl). The
IR drop stayed within 3% on the layout of `flow-42c1ebf` (whole-bf8478b);
on the layouts of main it is not judged yet. The grid's stacks take M4 and
M6 tracks from the router, and the global route ends with 3,318 gcell edges
of overflow, although detailed routing leaves no violation.

Known limitations of the design are listed in the specification's section
on them. The mutant check's two survivors are argued harmless in
runs/2026-12-20-mutants.rst.
The block is one flat level, so
flat timing across levels is the level's own timing. Figures that rest on
the macros' typical-only views are estimates. The stacked macros of the
`short` revision keep two halos between them, since the router could not
reach the pins at the seam of two abutted macros
(runs/2026-12-22-short-revision.rst).

## Building

The Makefile drives every step, and each stage reruns only when the sums of
its inputs change.

| Target | What it does |
|---|---|
| `make lint` | Verilator, Yosys and the synthesis tool's lint at LANES = 1 and 2 |
| `make bench` | sign-off's lock, design, bench, coverage and mutant checks (the twelve testbench runs) |
| `make four-state`, `make test-four-state` | a four-state simulation from X through both resets, and its failing cases |
| `make synth` | synthesis to `build/synth/cluster_hub.v` |
| `make placement` | floorplan, macros, pins, power grid, scan, placement, reset tree and setup repair |
| `make place` | the same, then a first global route with its congestion report |
| `make check-floorplan`, `make test-check-floorplan` | the floorplan and scan targets on the placed design, and its failing case |
| `make check-utilization`, `make test-check-utilization` | utilization of the core by cell class, over the window only as far as `signoff/pending` lists it, and its failing case |
| `make scan-shift`, `make test-scan-shift` | a pattern shifted through every scan chain of a netlist (`SCAN_STAGE`, by default the final netlist; CI shifts the ECO stage's `7_eco`), each chain on its own clock, and its failing cases |
| `make clock` | clock trees of both clocks, then setup and hold repair |
| `make check-clock`, `make test-check-clock` | insertion delay, skew midway and with derates, port register spread and clock pin slew of core_clk, on the final DEF with the extracted SPEF of each corner at SS, FF and TT, and its failing cases |
| `make check-slvt`, `make test-check-slvt` | the SLVT share of the cells, and its failing case |
| `make regroute` | the global route after the clock trees, with antenna repair, the last setup repair, an electrical repair with `scan_en` free, and the last hold repair |
| `make route`, `make eco`, `make final` | detailed routing, extraction, threshold swaps for the last setup misses (registers last) and timing of the routed design with its leftover violations, then fill, SPEF, netlist, DEF and the merged GDS |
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
  5 hours or more (4 hours 47 minutes in whole-bf8478b; whole-c4ae0c2 had
  not ended after about 5 hours 40 minutes, nor whole-57b85b2 after 4 hours 38 minutes).
  `make signoff` runs it once for each revision, as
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
