# cluster_hub

The cluster hub is the operand, synchronization and stream hub of one compute
cluster of 64 cores: 8 row and 8 column operand buses, a sync manager with
1,024 lock and barrier objects, four stream engines to an AXI4 memory port,
and a management link. It is a flat block in ASAP7 for 1.47 GHz at SS, with
44 SRAM macros, built in two revisions (`full`, and `short` at 93% of the
height) from one RTL. The specification is [doc/spec.rst](doc/spec.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
plan review is kept in [doc/design_review.rst](doc/design_review.rst).

![Placed cluster_hub, revision full](doc/images/cluster_hub_place.png)

The picture shows the placed design of run `place-release` (commit
9187ba4, made by `make pictures`): sync tables at the west end, stream
buffers at the east end, bus queue macros in the middle band, north and
south pins in core-column order. The router's overflow map of the same run
is [doc/images/cluster_hub_groute_overflow.png](doc/images/cluster_hub_groute_overflow.png).

## Targets and results

The design has been taken through placement and a first global route at
LANES = 1; clock trees, routing, GDS and the whole sign-off come next. The
figures come from the runs named in the last column; [runs/](runs/) has the
run table, the commit of each run and a record of each.

| Target | Limit | Result | Status | Run |
|---|---|---|---|---|
| Sustained operands per lane and cycle | at least 0.98 | 0.9974 (15.96 operands a cycle on 16 lanes) | met | bench-release, `test=workload` |
| Uncontended latency, send to receive port | at most 5 cycles | 4 register stages, 5 cycles pin to pin | met | bench-release, `test=latency` |
| Bench runs, all together | at most 40 s | 16.0 s of simulation for all eight runs | met | bench-release |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30 and 19 of 20 | met | mutants-release |
| Murphi models | each within 5 minutes | 83 s and 158 s, no error | met | models |
| Synthesized netlist equal to the RTL | proved | EQUIVALENT in 78 s | met | equivalence-release |
| Constraints and taps (early sign-off) | no failing item | PARTIAL, as an early run must be: lock, placement (taps), sdc 23 of 23, constrained 19 of 19, exceptions 3 of 3 pass | met | early-release |
| Synthesized cells | at most 264,000 (1.5 x the limits' 176,000) | 213,358, with 70,733 flip-flops and 2,863 clock gates | met | place-release |
| Placed cells | about 88,000 (plan) | 254,547 cells and 10,828 taps | planned size corrected | place-release |
| Core, aspect, starting utilization | about 3:1, 52% | 524.4 x 175.0 um, 3.0:1, 55.6% after placement | met | place-release |
| SLVT share of cells | at most 35% | 15.7% | met | place-release |
| Scan chains | about 1,000 flip-flops at most, one clock each | 80 chains, longest 891 | met | place-release |
| Floorplan, pins, macros, layers (own check) | no miss | no miss; fails on a moved pin as it must | met | place-release |
| Setup at SS after placement, core_clk 680 ps | WNS -34 ps or better | WNS -246 ps, TNS -98,336 ps | open | place-release |
| Middle cut at the first global route | at most 75% of usable tracks | M4 86%, M6 75% | open | place-release |
| Global route overflow | none before detailed routing | 22,218 tracks before the clock trees, 36,342 after them; detailed routing not started | open | place-release, clock-2 |
| Clock insertion delay of core_clk | at most 380 ps | 472.8 ps at SS, 362.9 ps at FF | open | clock-2 |
| Clock skew of core_clk, port registers from the mean | at most 60 ps and 30 ps | 46.3 and 20.3 ps at SS, 56.1 and 26.1 ps at FF | met | clock-2 |
| Setup at SS and hold at FF after the clock trees | no miss | setup WNS -310 ps, TNS -4,541 ps; hold +1.5 ps on placement estimates, -161 ps on the global routes | open | clock-2 |
| IR drop, DRC, LVS, power | specification sections 15 and 16 | not run yet | open | |

## What is closed and what is open

Closed: the whole RTL at full size (64 core ports, 16 buses, 1,024 sync
objects, 4 engines, 256-bit AXI, all 44 macros behind wrappers), the
specification, interface and review table, the two Murphi models, the
reference model and the self-checking bench with all eight runs passing,
the six later review cases C1 to C6 (each fixed in the design and tested,
C6 at LANES = 1 only; doc/design_review.rst), the size decision (LANES = 1), constraints for both
modes, synthesis with equivalence, and the flow through placement and a
first global route with its own floorplan check.

Open, each listed in [signoff/pending](signoff/pending) with its figure:

* Placed setup slack is -246 ps against the -34 ps asked at this stage. The
  worst paths are the row buses' single-cycle grant loop (502 endpoints),
  the synchronized reset's fan-out into the stream gather and the ports,
  and the port-to-lane data path (runs/2026-12-20-first-placement.rst).
* The first global route overflows by 22,218 tracks, in vertical channels
  at the row-queue macro stacks, and the middle cut is at 86% of M4 tracks
  against the plan's 75%.
* The design is about 2.9 times the plan's 88,000 placed cells. The plan's
  own buffers at 64 ports need 46,720 flip-flops in the ports alone, so the
  planned size is corrected rather than the design cut
  (runs/2026-12-20-size-decision.rst). Sign-off is known to fit about
  110,000 synthesized cells in one level on the project's machine, so a
  whole sign-off run at 213,000 cells may not fit in memory.

The power grid climbs from the M1 and M2 rails to the M8 and M9 straps
through M5 and M6 ladders and M5 straps over the macros, because the grid
generator did not build the plan's direct via stacks. Supply wiring
therefore takes a small share of two signal layers (flow/pdn.tcl); static
IR drop has not been measured yet.

Known limitations of the design are listed in the specification's section
on them. Two mutants survive the mutant check, with the reason in
runs/2026-12-20-mutants.rst. The hierarchy is flat, so the level's own
timing is its flat timing. Figures that rest on the macros' typical-only
views are estimates.

Not run yet: clock trees, routing, GDS, the whole sign-off, the scan shift
simulation, the four-state reset simulation, coverage, and the `short`
revision at full size (its floorplan passed the floorplan check on an early
netlist only).

## Building

The Makefile drives every step, and each stage reruns only when the sums of
its inputs change.

| Target | What it does |
|---|---|
| `make lint` | Verilator, Yosys and the synthesis tool's lint at LANES = 1 and 2 |
| `make bench` | sign-off's lock, design and bench checks (the eight testbench runs) |
| `make synth` | synthesis to `build/synth/cluster_hub.v` |
| `make placement` | floorplan, macros, pins, power grid, scan and placement |
| `make place` | the same, then a first global route with its congestion report |
| `make check-floorplan` | the floorplan and scan targets on the placed design |
| `make test-check-floorplan` | shows that the floorplan check fails on a moved pin |
| `make clock` | clock trees of both clocks, then setup and hold repair |
| `make regroute` | the global route after the clock trees, with antenna repair |
| `make route`, `make eco`, `make final` | detailed routing (only from a global route without overflow), the last repair on the routed design, then fill, SPEF, netlist, DEF and the merged GDS |
| `make picture` | the final layout into doc/images |
| `make check-clock` | insertion delay, skew and port register spread of core_clk at SS and FF |
| `make check-utilization`, `make check-slvt` | utilization of the core by cell class, and the SLVT share of the cells |
| `make test-check-clock`, `make test-check-utilization`, `make test-check-slvt` | show that each of the three checks fails on a layout made bad on purpose |
| `make early` | sign-off's early check of constraints and taps on the placed DEF |
| `make equivalence` | proves the synthesized netlist equal to the RTL |
| `make model` | the two Murphi models of the lock and barrier protocol (outside CI) |
| `make signoff` | the whole sign-off (needs the routed layout of the next milestone) |

`REVISION=short` builds the short revision. `build/` may be a link to a
folder outside the checkout. `.ci/run` runs the checks of CI in order and
installs the packages it needs.

## Tools

The project needs:

* `signoff`, the sign-off command, configured in [signoff/](signoff/). Only
  its verdict SIGNOFF PASS is a sign-off.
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
| `tb/` | the self-checking testbench, its reference model and `tb/pending` |
| `model/` | Murphi models of the sync protocol and its pipeline |
| `constraints/` | SDC of the modes `func` and `shift` (ps, fF) |
| `flow/` | the layout flow, one Tcl script per stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and `signoff/pending` |
| `tools/` | everything that names the four main tools |
| `doc/` | specification, interface, review table, pictures |
| `runs/` | the run table and run records |
| `tests/cases/` | inputs that the project's checks are tested with |
