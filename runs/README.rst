====
Runs
====

Every run that decided something is listed below, failed ones too, with a
record of its cause and fix in the file named in the last column. Timing is
at SS with 5% derates and 10% on the macros; "est." is the synthesis tool's
own estimate with wires and buffers. Hold, DRC and routed figures are not
run until the first full pass. Cells exclude the 44 macros, whose area is
6,301 um2 by their Liberty views and 7,016 um2 by their outlines.

Table of runs
=============

The table holds one row for each run, newest last.

=================  ========  ===============  =========  ============  ======  ==========  =====  ==========  =======================  ======================
Run                Commit    Stage reached    WNS ps     TNS ps        Hold    Overflow    DRC    Area um2    Cells                    Record
=================  ========  ===============  =========  ============  ======  ==========  =====  ==========  =======================  ======================
synth-trial-1      none      synthesis        -565 est.  not read      --      --          --     46,633      281,433 (LANES = 1)      size-decision
synth-trial-2      none      synthesis        -404 est.  not read      --      --          --     34,010      205,740 (LANES = 1)      size-decision
synth-complete-1   none      synthesis        -413 est.  not read      --      --          --     35,330      213,264 (LANES = 1)      size-decision
synth-complete-1   none      synthesis        -338 est.  not read      --      --          --     49,148      294,571 (LANES = 2)      size-decision
synth-complete-2   none      synthesis        -158 est.  not read      --      --          --     34,927      208,867 (LANES = 1)      size-decision
place-trial        none      global route     not read   not read      --      308,000     --     46,633      281,433 synth.           first-placement
place-0            none      global route     -267       -90,298       --      46,363      --     not read    258,593 placed           first-placement
place-1, 2a        none      placement        -782       -5,063,446    --      stopped     --     not read    246,278 placed           first-placement
place-2b, 3d       none      global route     -869       -7,019,939    --      60,108      --     not read    246,324 placed           first-placement
place-3e           none      global route     -586       -1,672,850    --      18,089      --     not read    241,350 placed           first-placement
place-5h           none      global route     -218       -122,908      --      18,473      --     not read    not read                 first-placement
place-release      9187ba4   global route     -246       -98,336       --      22,218      --     51,000      265,375 placed, with     first-placement
                                                                                                              10,828 taps
clock-1            none      clock tree,      -2,353     -65,612,557   --      --          --     52,599      not read                 clock-tree
                             repair stopped
clock-2            df93315   global route     -310       -4,541        +1.5    36,342      --     57,248      320,264 placed, with     clock-tree
                             after the tree   (-395 on   (-604,570                                            10,828 taps, 6,413 tree
                                              routes)    on routes)                                           and 48,318 hold buffers
place-repair       none      global route     -183       -41,505       --      21,576      --     not read    not read                 placement-timing
place-merge-0      none      global route     -94        -14,665       --      56          --     50,906      220,263 synth.           placement-timing
place-merge-1      none      global route     -461       -21,905       --      1,428       --     51,846      223,594 synth.           placement-timing
place-tree-0       none      global route     -366       -16,534       --      not read    --     51,864      not read                 placement-timing
place-5dfd6ce      5dfd6ce   global route     -47.5      -388          --      1,153       --     52,042      254,158 placed           placement-timing
place-rows         none      global route     -69.2      -811          --      1,534       --     not read    not read                 placement-timing
place-cedb681      cedb681   global route     -153.5     -8,122        --      1,475       --     not read    not read                 placement-timing
place-ff158db      ff158db   global route     -49.7      -585          --      1,773       --     not read    not read                 placement-timing
place-087c1db      087c1db   global route     -58.3      -1,051        --      1,526       --     not read    225,416 synth.           placement-timing
place-006385e      006385e   global route     -34.1      -364          --      1,756       --     52,709      257,928 placed           placement-timing
clock-3            3323ea3   global route     -96.5      -7,675        -0.1    2,047       --     58,110      not read, with 11,112    scan-restitch
                             after the tree   (-87.5 on  (-12,848                                             taps, 6,250 tree
                                              routes)    on routes)                                           and 49,860 hold buffers
clock-4            bb245ad   global route     -87.6      -5,932        +0.8    2,855       --     58,117      320,281 placed, with     scan-restitch
                             after the tree   (-106 on   (-9,582                                              11,112 taps, 6,250 tree
                                              routes)    on routes)                                           and 49,249 hold buffers
route-exp          none      detailed route   not read   not read      --      2,028 edg.  8      not read    not read                 first-full-pass
flow-028b411       028b411   detailed route   -126.8     -335          +1.0    2,334       13     not read    not read                 first-full-pass
eco-trials         none      ECO trials       not read   not read      --      --          6 to   not read    not read                 routed-layout
                                                                                                   15,465
final-ci2          67294d5   GDS              -62.6      -1,181        -5.2    2,010       5      58,597      not read                 routed-layout
clock-hb           none      detailed route   0.0        0.0           +0.8    1,731       87     not read    37,201 hold cells        routed-layout
flow-841839a       841839a   GDS              -35.2      -226          +4.5    1,926       1      58,949      319,909 with 11,194      routed-layout
                                                                                                              taps, 44 macros and
                                                                                                              1,257,603 fill cells
ports-1            none      GDS merge        -8.6       -44.8         +7.3    950         12     58,026      not read                 signoff-fixes
                             stopped
ports-2            none      ECO stage        -2.3       -3.7          +4.9    1,083       635    not read    not read                 signoff-fixes
flow-fb5a01b       fb5a01b   GDS              -7.8       -77.0         +5.2    1,088       0      58,397      313,328 with 11,194      signoff-fixes
                                                                                                              taps, 44 macros and
                                                                                                              1,278,013 fill cells
ports-3            none      global route     -0.2 on    -0.2 on       +4.6    1,121       --     not read    32,084 hold cells        signoff-fixes
                             after the tree,  routes     routes
                             route stopped
scanfree-1         none      detailed route,  -5.0 on    -5.0 on       +5.1    1,080       14     not read    23,673 hold cells        scan-enable-tree
                             stopped          routes     routes
flow-e3d1cd8       e3d1cd8   GDS              -5.6       -57.8         +6.1    957         0      58,425      313,607 with 11,194      scan-enable-tree
                                                                                                              taps, 44 macros and
                                                                                                              1,277,067 fill cells
scanfree-3         none      ECO stage,       -6.3       -55.9         +6.6    993         0      58,427      not read                 scan-enable-tree
                             stopped (disk
                             full)
short-e3d1cd8      e3d1cd8   detailed route   -18.3 on   -28.7 on      +1.5    2,198       14     not read    not read                 scan-enable-tree
                             (ECO stage       routes     routes
                             refused)
flow-b6ca859       b6ca859   GDS              -5.6       -57.8         +6.1    957         0      not read    not read                 whole-signoff
margin-1           none      ECO stage        -23.7      -43.8         +6.4    1,058       0      not read    not read                 whole-signoff
ports-4            none      ECO stage        -6.3       -70.3         +4.4    1,061       0      not read    32,084 hold cells        whole-signoff
m2-1               none      ECO stage        -6.5       -76.9         +7.3    957         0      not read    not read                 signoff-verdict
flow-6692e35       6692e35   GDS              +4.7       0.0           +7.3    957         0      58,425      313,607 with 11,194      signoff-verdict
                                                                                                              taps, 44 macros and
                                                                                                              1,277,067 fill cells
flow-63c2be3       63c2be3   GDS              +5.0       0.0           +2.0    1,570       89     not read    not read                 stream-repairs
flow-e36d5a8       e36d5a8   GDS              +5.0       0.0           +7.2    1,397       0      not read    not read                 stream-repairs
layout-vE          737ae79   GDS              not read   not read      --      2,190       0      not read    not read                 stream-repairs
flow-42c1ebf       42c1ebf   GDS              +0.7       0.0           +0.4    2,161       0      59,238      318,904 with 11,194      stream-repairs
                                                                                                              taps, 44 macros and
                                                                                                              1,248,052 fill cells
short-42c1ebf      42c1ebf   global route     -106.5     not read      -19.4   5,465       --     not read    not read                 stream-repairs
                             (route refused)
shortroute-exp     none      detailed route   not read   not read      --      5,465       4      not read    not read                 short-revision
short-2f449ce      2f449ce   GDS              +4.8       0.0           +6.8    5,072       0      58,215      309,882 with 10,569      short-revision
                                                                                                              taps, 44 macros and
                                                                                                              1,047,215 fill cells
flow-8da91ab       8da91ab   GDS              +0.7       0.0           +0.4    not read    0      not read    not read                 short-signoff
short-8da91ab      8da91ab   GDS              +4.8       0.0           +6.8    not read    0      not read    not read                 short-signoff
reset-root-short   none      GDS              -2.5       -2.5          +7.2    not read    0      not read    not read                 short-signoff
clktrial-b         none      global route     -27.8      not read      -1.2    2,161       --     not read    41,460 hold cells        clock-trials
clktrial-t1        none      global route     -1.9       not read      +9.4    2,495       --     not read    34,715 hold cells        clock-trials
clktrial-t2        none      global route     -0.2       not read      +2.6    2,544       --     not read    39,048 hold cells        clock-trials
clktrial-t3        none      global route     -43.5      not read      -5.1    2,140       --     not read    36,532 hold cells        clock-trials
clktrial-t2b       none      global route     -9.7       not read      +3.7    2,377       --     not read    35,970 hold cells        clock-trials
clktrial-t2c       none      global route     -7.7       not read      +2.1    2,448       --     not read    24,674 hold cells        clock-trials
clktrial-t1s       none      global route     -8.9       not read      +2.9    2,402       --     not read    34,116 hold cells        clock-trials
clktrial-t1r       none      clock tree       +0.1       not read      +9.2    not read    --     not read    24,213 hold cells        clock-trials
flow-9cdb1d6       9cdb1d6   GDS              +3.3       0.0           +6.0    4,092       0      not read    not read                 stale-write-stop
short-9cdb1d6      9cdb1d6   GDS              -49.0      -295.2        +1.0    7,489       0      not read    not read                 stale-write-stop
flow-1164fd3       1164fd3   GDS              -13.5      not read      +4.9    3,682       0      not read    not read                 stale-write-stop
short-1164fd3      1164fd3   GDS              +3.2       0.0           +7.0    5,702       0      not read    not read                 stale-write-stop
regswap-1164fd3    none      ECO stage        +0.2       0.0           +4.9    --          --     not read    not read                 stale-write-stop
flow-8016165       8016165   GDS              +5.0       0.0           +3.6    3,180       0      59,554      325,161 with 11,194      stale-write-stop
                                                                                                              taps and 44 macros
short-8016165      8016165   GDS              +5.2       0.0           +5.5    7,361       0      not read    not read                 stale-write-stop
flow-76ef300       76ef300   GDS              +5.0       0.0           +3.6    3,180       0      59,554      as flow-8016165          stale-write-stop
slewround-57b85b2  none      ECO stage        +5.0       0.0           +3.6    --          --     not read    not read                 stale-write-stop
=================  ========  ===============  =========  ============  ======  ==========  =====  ==========  =======================  ======================

Runs marked "none" were made, and mutants-1 was made, on copies of the RTL taken while it was being
written; their figures steered the work and are not reproducible from a
commit. place-release is the make flow (``make place``) on the commit named,
and gives the figures of the README. clock-2 is ``make clock regroute`` on
the commit named, from the database of place-release. clock-3 and clock-4
are ``make clock regroute`` on the commit named, both from the placement
of commit 3323ea3 (``make place``). clock-1 ran on a
version of the clock stage that was not committed. eco-trials are changes of the routed
database of ci2-a8a7a3c, outside the make flow, each with its count of
violations after it. final-ci2 is that route taken through the ECO and
final stages of commit 67294d5. clock-hb is the clock, global route and
detailed route stages with hold repair on HB1xp67 to HB4xp67, from the
placement of ci2-a8a7a3c; its slack is on the global routes after their
repair. flow-841839a is ``make final`` from synthesis on commit 841839a,
with figures on the extracted wires of the ECO stage. ports-1 is the flow
of commits 2cf4445 and 4a7b937 without the port fix-up after the last
repairs, and ports-2 adds a trial placement of the east read buffer stack;
both ran on uncommitted scripts, as did ports-3, which kept the port
buffers out of hold repair's resizing. flow-fb5a01b is ``make final`` on commit
fb5a01b from the synthesized netlist of ci-cbb37fa, whose inputs it shares.
flow-e3d1cd8 is ``make final`` on commit e3d1cd8 from the same netlist. Commits e3d1cd8 and dba258f, and the commits of
the records of these runs, were made on a machine that was shut down
before they landed; the same layout scripts stand on main as commits
4f30a09 and b6ca859, and the runs named after e3d1cd8 and dba258f keep
their names.
flow-b6ca859 is ``make final`` on commit b6ca859 from synthesis, in a new
build, and repeats every stage figure of flow-e3d1cd8. margin-1 and ports-4
are trials on uncommitted scripts from its synthesized netlist. m2-1 is
the route and ECO stages with M2 as the lowest routing layer, on
uncommitted scripts, from the regroute database of flow-b6ca859.
flow-6692e35 is ``make final`` on commit 6692e35 from synthesis, in a new
build; its ECO stage kept 129 threshold swaps, and its WNS is after them
(-6.5 ps before).
scanfree-1 (scripts on a side branch, not in main) and scanfree-3 (scripts
not committed) are trials of the scan_en repair; their overflow is after
the repair on the global routes. short-e3d1cd8 is ``make final REVISION=short``
on commit e3d1cd8 from the same netlist, the first run of the short
revision at full size.
flow-63c2be3, flow-e36d5a8 and flow-42c1ebf are ``make final`` from
synthesis on their commits, with the stream unit's repairs; flow-63c2be3
sized its outline from the netlist, and the other two keep the former
outline. layout-vE is ``make final`` at 4 threads on the grid of commit
737ae79 with the netlist before the repairs, made to judge the grid; its
overflow is after the clock trees. short-42c1ebf is ``make final
REVISION=short`` at 4 threads on commit 42c1ebf; its slack is on the
global routes after the clock trees, since the regroute stage leaves out
its repair above the overflow limit. Commit 20a468e, after it, changes
only comments and a printed line of the layout scripts, and its ``make
floorplan`` writes the same DEF. ``make final`` on commit bf8478b from
synthesis (run flow-bf8478b, 8 threads) wrote the same netlist, final DEF
and ECO netlist byte for byte, so flow-42c1ebf is the layout of main and
whole-bf8478b judged it. shortroute-exp is the route stage on the
regroute database of short-42c1ebf with the overflow limit raised in an
uncommitted copy of the settings. short-2f449ce is ``make final
REVISION=short`` at 4 threads with the layout scripts of commit 2f449ce;
revision full's layout does not change with that commit.
flow-8da91ab and short-8da91ab are ``make final`` and ``make final
REVISION=short`` (8 and 4 threads) on commit 8da91ab from synthesis, in
new builds after the machine had been restarted; their ECO stages made
454 and 80 threshold swaps and read the same slack as flow-42c1ebf and
short-2f449ce.
reset-root-short is ``make final REVISION=short`` at 4 threads with a
root buffer in the reset tree, on scripts on a side branch and not in
main, from the synthesized netlist of short-8da91ab.
The clktrial runs are the clock and regroute stages from the placed
database of main with the changes listed in their record, on scripts on a
side branch and not in main; their slack and overflow are on the global
routes after the regroute stage's repairs (clktrial-t1r: the clock stage
alone). clktrial-b is the clock and regroute stages of flow-8da91ab.
The flow and short runs at 9cdb1d6, 1164fd3 and 8016165 are ``make final``
and ``make final REVISION=short`` (8 and 6 threads) from synthesis on the
commit named; flow-8016165 and short-8016165 are the layouts of main.
flow-76ef300 rebuilt flow-8016165 after the machine's restart, figure
for figure, with the same flow scripts, and is the layout that
whole-57b85b2 judged. slewround-57b85b2 is the ECO stage with the slew
round of runs/patches/slew-round.patch on the routed database of
flow-76ef300 (not in the flow).
regswap-1164fd3 is a session on the routed database of flow-1164fd3 that
tried its failing paths' registers at a faster threshold, on a script that
was not committed; the ECO stage of commit 8016165 took the step.

Verification runs
=================

The verification runs below are sign-off's own checks on the commit named.

=====================  ========  ==========================================================
Run                    Commit    Result
=====================  ========  ==========================================================
bench-release          6703bfd   lock, design and bench pass; 8 runs, 16.0 s of simulation; operands_per_lane_cycle 0.9974, uncontended_latency_cycles 4
mutants-1              306dec1   26 of 30 and 18 of 20 caught; survivors got tests (mutants record)
mutants-release        6703bfd   29 of 30 and 19 of 20 caught in 590 s; survivors 22 and 98 (mutants record)
early-release          9187ba4   SIGNOFF PARTIAL: lock, placement (taps), sdc 23/23, constrained 19/19 and exceptions 3/3 pass, 303,170 timed endpoints, 33 min
equivalence-release    9187ba4   EQUIVALENT, 78 s (synthesized netlist against the RTL)
ci-clean-clone         a402da3   .ci/run on a fresh clone with its own HOME: 8 passed, 0 failed in
                                 about 40 minutes (bench and mutants 508 s, early 1,270 s)
models                 492231c   both Murphi models finish with no error (3,591,648 and
                                 1,972,722 states, 83 s and 158 s); 9 negative runs each
                                 give a counterexample
ci-a4bec7d             a4bec7d   .ci/run on a fresh clone with its own HOME, 65 minutes:
                                 17 of 19 steps pass. bench (lock, design, bench, coverage
                                 99.4% of lines and 98.6% of branches, mutants 27 of 30 and
                                 18 of 20) 738 s; synthesis 85 s; placement 323 s; clock
                                 212 s; detailed route 676 s; equivalence EQUIVALENT in
                                 144 s; four-state, scan shift, utilization and SLVT checks
                                 and their failing cases pass. early failed its sdc check
                                 (scan ports given 0 ps against the limits' 270 ps) and the
                                 floorplan check lost the mem_clk chains behind more than 4
                                 repeaters; both are mended in a8a7a3c
mutants-3              f6fa4c6   29 of 30 and 19 of 20 caught in 612 s; survivors 23 and
                                 96 argued harmless (mutants record)
ci2-a8a7a3c            a8a7a3c   the steps that a8a7a3c changed, on a fresh clone: synthesis
                                 157 s, placement 363 s, global route 26 s, early sign-off
                                 SIGNOFF PARTIAL with placement (taps), sdc 23 of 23,
                                 constrained 19 of 19 and exceptions 3 of 3 passing in
                                 1,541 s, floorplan check and its failing case pass; then
                                 equivalence (EQUIVALENT, 93 s), four-state, scan shift,
                                 clock 171 s, SLVT check, regroute 54 s and detailed route
                                 496 s pass
bench-37ca052          37ca052   make bench on a fresh clone, 11 minutes: lock N/A, design,
                                 bench (8 runs), coverage (99.4% of lines, 98.6% of
                                 branches) and mutants (29 of 30, 19 of 20; survivors 23
                                 and 96) pass
equiv-routed-ci2       f2cada6   make equivalence-routed on the final netlist of final-ci2
                                 (1,593,737 instances, 1,270,765 of them fill): EQUIVALENT
                                 with scan_en low and the scan outputs taken off, 115 s at
                                 4 threads, 6.6 GB; make test-equivalence-routed ends not
                                 equivalent on one AND2 changed to an OR2 (1,112 s of the
                                 1,800 s budget), as it must
ci-cbb37fa             cbb37fa   .ci/run on a fresh clone with its own HOME, 67 minutes on
                                 a machine shared with the whole sign-off: 22 of 22 steps
                                 pass. bench 609 s, synthesis 101 s, placement 359 s,
                                 early 1,225 s, clock 234 s, global route 129 s, detailed
                                 route 910 s (1 violation, listed), ECO stage 78 s (setup
                                 -35.2 ps, listed; hold +4.5 ps), equivalence 86 s; the
                                 layout figures equal those of flow-841839a
equiv-routed-841839a   cbb37fa   make equivalence-routed on the final netlist of
                                 flow-841839a: EQUIVALENT with scan_en low, about 2
                                 minutes at 4 threads
whole-841839a          219d51e   signoff run (whole, both modes, -j 4 --record) on the
                                 layout of flow-841839a, stopped after 4 hours with no
                                 verdict: 18 checks pass, DRC, slack and electrical fail,
                                 routing, ir, clocks, sdc, constrained, exceptions, goals
                                 and record not judged (excerpt in runs/excerpts)
whole-eccd281          eccd281   signoff run (whole, -j 6 --record) on the layout of
                                 flow-841839a with the shift crossing exceptions, stopped
                                 after 111 minutes for the layout of flow-fb5a01b: lock,
                                 design, size, structure, bench, placement, coverage,
                                 equiv, rtl, mutants, lvs and gatesim pass
equiv-routed-fb5a01b   fb5a01b   make equivalence-routed on the final netlist of
                                 flow-fb5a01b: EQUIVALENT with scan_en low, 134 s at 4
                                 threads, 6.7 GB
whole-5e70e34          5e70e34   signoff run (whole, -j 8 --record) on the layout of
                                 flow-fb5a01b, stopped at the session's end after about
                                 3 hours 40 minutes with no verdict: 16 checks pass, DRC
                                 and slack open, electrical fails (scan_en slew); routing,
                                 power, ir, macros, clocks, sdc, constrained, exceptions,
                                 goals and record not judged (excerpt in runs/excerpts)
early-6cded36          6cded36   signoff run --early on the placed DEF of flow-fb5a01b
                                 with the mem_clk chains' scan ports on mem_clk: SIGNOFF
                                 PARTIAL, placement, exceptions, constrained and sdc pass
early-fb5a01b          fb5a01b   make early on the placed DEF of flow-fb5a01b: SIGNOFF
                                 PARTIAL, placement, exceptions, constrained and sdc pass
                                 (14 exceptions, 2,892 excepted ends, 315,820 timed ends),
                                 27 minutes
whole-659304d          659304d   signoff run (whole, -j 10 --record) on the layout of
                                 flow-fb5a01b, ended without a verdict after about 2.5
                                 hours when the machine's disk filled: lock, design, size,
                                 structure, bench, coverage, equiv, mutants, rtl and
                                 gatesim pass, DRC open on the 6 V0.M1.AUX.3 markers
equiv-routed-e3d1cd8   e3d1cd8   make equivalence-routed on the final netlist of
                                 flow-e3d1cd8: EQUIVALENT with scan_en low, 119 s
whole-dba258f          dba258f   signoff run (whole, -j 12 --record) on the layout of
                                 flow-e3d1cd8, stopped by the out-of-memory killer after
                                 50 minutes: lock, design, size, structure, bench,
                                 coverage, mutants, equiv and placement pass; its shift
                                 timing at FF read slew 209.5 ps at worst, setup +421.3
                                 ps, hold +5.7 ps (excerpt in runs/excerpts)
only4-dba258f          dba258f   signoff run --only electrical,slack (-j 4) on the layout
                                 of flow-e3d1cd8, ended at the session's end with its
                                 timing sessions run one at a time: no verdict; func at
                                 SS setup -1.8 ps (4 paths of its report, core port
                                 inputs), hold +18.7 ps, worst slew 289.0 ps; func at TT
                                 setup +90.9 ps, slew 214.3 ps; func at FF setup +131.6
                                 ps, hold +5.7 ps, slew 209.5 ps; shift at SS and TT not
                                 reached
whole-d1581eb          d1581eb   signoff run (-j 8, --record) on the layout of
                                 flow-b6ca859: stopped by the out-of-memory killer after
                                 one hour, with eight compile jobs of the gate simulation
                                 beside it; lock, design, size, structure, bench,
                                 coverage, equiv, mutants and rtl had passed
whole2-d1581eb         d1581eb   signoff run (-j 4, --record) on the layout of
                                 flow-b6ca859: ended with the session after 3 hours 40
                                 minutes, no verdict; 18 checks pass, drc open (6 markers
                                 of V0.M1.AUX.3), slack open (func SS setup -1.8 ps),
                                 routing 8 strips, to x = 420.9 um (409 markers on the check's tile
                                 lines, listed as tool:), 8 checks not reached
whole-b36a6ea          b36a6ea   signoff run (-j 4, --record) on the layout of
                                 flow-b6ca859, 4 hours 56 minutes: SIGNOFF FAIL, the first
                                 verdict; 21 checks pass (routing among them), drc and
                                 slack open on listed items, ir fails (VDD 7.91%, VSS
                                 4.40%), sdc, constrained, exceptions and clocks end in
                                 an error at their audit session's 60-minute time-out;
                                 runs/signoff.csv written (excerpt in runs/excerpts)
drc-6692e35            6692e35   signoff run --only drc (-j 4) on the layout of
                                 flow-6692e35, 1,995 s: no marker of a judged rule on
                                 its 206 windows; the only failing item asks that the
                                 pending row cluster_hub:drc be removed, which is done
slack-6692e35          6692e35   signoff run --only slack (-j 2) on the layout of
                                 flow-6692e35, 4,231 s: 42 of 43 items pass, setup
                                 +6.8 ps and hold +6.9 ps at worst over both modes and
                                 all corners; the only failing item asks that the
                                 pending row cluster_hub:slack be removed, which is done
equiv-routed-6692e35   6692e35   make equivalence-routed on the final netlist of
                                 flow-6692e35: EQUIVALENT with scan_en low, 53 s
rest-6692e35           6692e35   signoff run --only routing,ir,clocks,power,goals (-j 3)
                                 on the layout of flow-6692e35, beside the whole run:
                                 stopped by the out-of-memory killer after 20 minutes
                                 (its main process at 16.2 GB), no result
scan-6692e35           0fa2063   make scan-shift on the final and ECO netlists of
                                 flow-6692e35: before the trace followed clock inverters,
                                 chain 56 of the final netlist ended at a CKINVDCx20
                                 rebuffer and failed its shift; after, 80 chains pass on
                                 both (77 core_clk, 3 mem_clk, at most 930 cells), 14 s and
                                 11 s; test-scan-shift fails its swap, cut and clock cases,
                                 43 s
equiv-eco-6692e35      0fa2063   make equivalence-routed on the ECO netlist of flow-6692e35
                                 (7_eco.v, written by the ECO stage run again at 4 threads
                                 in 64 s, database unchanged): EQUIVALENT with scan_en low,
                                 68 s at 8 threads; on the final netlist 63 s
pins-6692e35           ad1b4f9   make floorplan REVISION=short (17 s at 4 threads), then
                                 make compare-pins PINS_STAGE=1_floorplan against revision
                                 full: 4,928 north, 700 east and 295 west pins in place,
                                 4,928 south pins at their x, 12.96 um north, 1 s;
                                 test-compare-pins fails its moved west and south pins, 3 s
util-final-6692e35     ad1b4f9   make check-utilization UTILIZATION_STAGE=final on
                                 flow-6692e35: 60.6% of the core without fill against 56%
                                 (55.5% after placement), MISS; check-slvt on the final
                                 layout 15.0%, check-clock on final.def as at the clock
                                 stage (insertion delay 539.0 and 409.7 ps, skew 40.2 and
                                 47.2 ps), check-floorplan and four-state pass
bench-63c2be3          63c2be3   signoff run --only bench,coverage after the three stream
                                 repairs and their bench runs: bench 15 of 15 items (163 s),
                                 coverage 3 of 3
ir-base                2e76a1f   signoff run --only ir (-j 4) on the layout of flow-6692e35
                                 with the specification's macro powers, 57 min: VDD 8.70%
                                 (60.9 mV) at g_bus[13]'s upper queue macro, VSS 4.63%
ir-vE                  737ae79   signoff run --only ir (-j 4) on layout-vE, 52 min: VDD
                                 2.32% (16.2 mV), VSS 1.93% (13.5 mV); the only failing
                                 item asks that the pending row cluster_hub:ir be removed
sdc-retry              2e76a1f   signoff run --only sdc (-j 2) on the layout of
                                 flow-6692e35, from 16:11: six timing sessions, then the
                                 func audit session from 17:28 to its 60-minute time-out
                                 at 18:28; stopped in the shift audit session to free
                                 memory, no verdict
checks-42c1ebf         42c1ebf   the project's checks on the final layout of flow-42c1ebf:
                                 check-route and check-slack pass, equivalence-routed
                                 EQUIVALENT (57 s), scan-shift of final.v: 80 chains pass,
                                 check-slvt 19.8%, check-utilization on the final layout
                                 61.5% (MISS; 55.9% after placement, PASS), check-clock
                                 (696 s) misses insertion delay, derated skew and
                                 clock-gate slew, check-floorplan, four-state and
                                 compare-pins of the two floorplans pass
bench-42c1ebf          42c1ebf   signoff run --only lock,design,bench,coverage,mutants:
                                 all pass; new mutant survivors 4 and 99 in the stream
                                 unit, besides 23 and 96
mutants-0ce385c        0ce385c   signoff run --only bench,coverage and --only mutants with
                                 the tests for survivors 4 and 99: both pass, 29 of 30 and
                                 19 of 20 caught (672 s), survivors 23 and 96 only; the
                                 eleven runs take 15.9 s
drc-42c1ebf            42c1ebf   signoff run --only drc (-j 3) on the layout of
                                 flow-42c1ebf, 2,679 s: 3 of 3 items pass, no marker of a
                                 judged rule on its 206 windows
slackir-42c1ebf        42c1ebf   signoff run --only slack,ir (-j 3) on the layout of
                                 flow-42c1ebf: slack 42 of 42 items pass (5,491 s), setup
                                 +5.2 ps at func SS and hold +1.1 ps at FF at worst;
                                 ir passes both rails, VDD 2.15% (15.1 mV at
                                 macro_clock_buffer_62), VSS 2.12% (14.9 mV), 6,343 s;
                                 its only failing item asks that the pending row
                                 cluster_hub:ir be removed, which is done
rest-42c1ebf           42c1ebf   signoff run --only gatesim,size,equiv,rtl,structure,
                                 crossings,frozen,placement,macros,grid,antenna,power,lvs,
                                 corners,parasitics,electrical,rebuilt,levels,goals,faults
                                 (-j 2), from 19:22: size open on its listed row
                                 (229,750 cells), structure, equiv, grid, rtl, placement,
                                 crossings and gatesim pass, rebuilt, frozen and antenna
                                 N/A; macros, power, lvs, corners, parasitics,
                                 electrical, levels, goals and faults had not finished
                                 at 21:15 and ended with the session, no verdict
routing-42c1ebf        42c1ebf   signoff run --only routing (-j 2): stopped by the
                                 out-of-memory killer beside the slack, ir and rest runs
                                 (its main process at 13.6 GB), no result; run again as
                                 routing2-42c1ebf from 20:37, not finished at 21:15, and
                                 ended with the session
checks-short-2f449ce   b90525c   the project's checks of make signoff on short-2f449ce:
                                 scan-shift of final.v 80 chains pass, equivalence-routed
                                 EQUIVALENT, check-slvt 12.3%, compare-pins of the final
                                 layouts of both revisions pass; check-floorplan misses
                                 utilization (60.3% after placement, window to 60.1%),
                                 check-utilization 65.1% of the final core (MISS, 60.1%),
                                 check-clock misses insertion delay at SS (427.8 ps),
                                 midpoint skew at SS (48.8 ps) and derated skew at every
                                 corner (93.3, 71.7 and 78.2 ps); clock pin slew at TT
                                 passes (58.4 ps at clock gates)
drclvs-short-2f449ce   2f449ce   signoff run -D revision=short --only drc,lvs (-j 2) on
                                 short-2f449ce: lvs 7 of 7 items pass (515 s), drc 3 of 3
                                 (3,517 s)
slack-short-2f449ce    2f449ce   signoff run -D revision=short --only slack (-j 1) on
                                 short-2f449ce, 4,308 s: 42 of 42 items pass, setup
                                 +6.6 ps at func SS and hold +5.7 ps at FF at worst
ir-short-2f449ce       2f449ce   signoff run -D revision=short --only ir (-j 1) on
                                 short-2f449ce, 4,465 s: VDD 2.39% (16.7 mV), VSS 2.53%
                                 (17.7 mV), both within 3%
whole-bf8478b          bf8478b   signoff run signoff/cluster_hub.toml -j 4 --record on the
                                 layout of flow-42c1ebf (rebuilt as flow-bf8478b), 22:17 to
                                 03:04: SIGNOFF OPEN, 23 checks pass; size (229,750 cells)
                                 and sdc, constrained, exceptions and clocks (audit
                                 time-out at patience 3) open on their rows
                                 (excerpts/whole-bf8478b.txt)
whole-short-8da91ab    8da91ab   signoff run -D revision=short -j 4 on the layout of
                                 short-2f449ce, from 03:57, cut off when the machine was
                                 shut down at about 07:10, no verdict and no report; its
                                 log showed 17 checks passing (drc on 184 of 918
                                 windows, slack 42 of 42), size open and electrical
                                 failing at two reset tree buffer inputs (0.3388 ns)
rest-short-887103e     887103e   signoff run -D revision=short -D revision_suffix=-short
                                 --only electrical,macros,routing,goals,record (-j 3) on
                                 short-8da91ab: electrical open on its listed row
                                 (8,433 s), macros 15 of 15, routing 5 of 5 (11,914 s);
                                 goals and record end in an error, the first since the
                                 bench was left out and the second for want of a record
audit-short-887103e    887103e   signoff run -D revision=short -D revision_suffix=-short
                                 --only sdc,constrained,exceptions,clocks (-j 2) on
                                 short-8da91ab, 15,178 s: SIGNOFF PARTIAL, all four open
                                 on their 'tool:' rows; the func audit session stopped
                                 at its 60-minute time-out with about 1,000 of 10,853
                                 ports reached, beside two other runs
reset-root-short-so    none      signoff run -D revision=short -D revision_suffix=-short
                                 --only electrical,slack (-j 2) on reset-root-short,
                                 stopped after func at SS, no verdict: no reset tree pin
                                 over the slew limit, setup +1.4 ps, recovery +137.6 ps
bench-0ddbec7          0ddbec7   the twelve bench runs in the simulator and in Verilator,
                                 all pass (16 s in Verilator after a build of 22 minutes);
                                 signoff run --only lock,design,bench,coverage,mutants,
                                 gatesim,goals: design 14 of 14, bench 16 of 16, coverage
                                 3 of 3 and gatesim 24 of 24 pass; mutants and goals had
                                 not ended when the machine was restarted
checks-8016165         8016165   the project's checks of make signoff on flow-8016165 and
                                 short-8016165: check-route, check-slack, check-slvt,
                                 equivalence-routed (EQUIVALENT), scan-shift (80 chains)
                                 and compare-pins pass; floorplan and utilization pass
                                 their listed rows; check-clock misses insertion delay,
                                 derated skew and clock-gate slew, as listed
layout-8016165         8016165   signoff run --only lock,size,equiv,rtl,structure,
                                 crossings,placement,macros,grid,routing,power,ir,drc,
                                 lvs,corners,parasitics,slack,electrical (-j 3) on
                                 flow-8016165: lock, structure, equiv, placement, grid,
                                 rtl and lvs pass, size open; the rest had not ended when
                                 the machine was restarted; its func SS slew report has
                                 hold252891/Y at 0.3345 ns against 0.32 ns
layout-short-8016165   8016165   signoff run -D revision=short -D revision_suffix=-short
                                 on parts of short-8016165 beside layout-8016165: lock,
                                 structure, equiv and grid pass and size is open; then
                                 stopped by the out-of-memory killer, no verdict
timing-short-8016165   8016165   signoff run -D revision=short -D revision_suffix=-short
                                 --only electrical,slack on short-8016165, cut off by the
                                 machine's restart with no result
ci-594003b             594003b   .ci/run on a fresh clone with its own empty HOME, 67
                                 minutes beside the layout of flow-76ef300 and the whole
                                 sign-off: 27 passed, 0 failed; bench 790 s, early 1,219 s,
                                 route 207 s, ECO stage 133 s (setup +5.0 ps, hold +3.6 ps
                                 at FF, as in flow-8016165)
whole-57b85b2          57b85b2   signoff run signoff/cluster_hub.toml -j 4 --record on the
                                 layout of flow-8016165 (rebuilt as flow-76ef300), from
                                 20:00, stopped at the session's end after 4 hours 38
                                 minutes, no verdict: 18 checks pass (slack 42 of 42, setup
                                 +2.5 ps, hold +2.7 ps; drc, lvs, macros, crossings, mutants
                                 and the rest), size and electrical open on their rows, power
                                 and ir ended in the activity build's 60-minute time-out,
                                 routing, the audit, goals and record not judged
                                 (excerpts/whole-57b85b2.txt)
powerir-57b85b2        57b85b2   signoff run --only power,ir (-j 2) on the same layout beside
                                 the whole run: SIGNOFF FAIL, both in the same time-out
powerir-p4             0ef4b24   signoff run --only power,ir (-j 2) with patience 4 beside
                                 the whole run: the activity build ended after 63 minutes
                                 and its compile at 00:34; stopped at the session's end
                                 in the activity simulation
=====================  ========  ==========================================================

signoff.csv holds the figures that ``signoff run signoff/cluster_hub.toml
--record`` wrote in run whole-bf8478b; the command writes it, and it is
committed as written.

RTL freeze
==========

The RTL is frozen at commit 087c1db, the last change that placement
reports called for (each bus's own copy of the settings). From then on an
RTL change needs a reason from a report, a review or a failing test,
written in its commit and in this folder.

Records
=======

* 2026-12-20-size-decision.rst: cell and flip-flop counts, buffer depths, clock gating and LANES.
* 2026-12-20-first-placement.rst: port regions, middle cut, overflow and the worst placed paths.
* 2026-12-20-first-full-pass.rst: clock trees, the global route after them, detailed routing and the ECO stage on the current netlist.
* 2026-12-20-placement-timing.rst: the operand merge tree, the reset tree and the timing fixes that closed placement.
* 2026-12-20-mutants.rst: the survivors of the first mutant run and the tests that followed.
* 2026-12-20-clock-tree.rst: tree settings, macro clock pins, hold buffers and the overflow after the tree.
* 2026-12-20-scan-restitch.rst: scan chains along the clock leaves, and the trunk trials.
* 2026-12-20-routed-layout.rst: ECO trials, violations by cell, hold repair with delay cells, the GDS and the first whole sign-off.
* 2026-12-21-signoff-fixes.rst: the shift crossings, the grid's via stacks, port buffers and scan_en, the east read buffer stack, and the second whole sign-off.
* 2026-12-21-scan-enable-tree.rst: the scan_en tree's slew and its repair on the global routes, the V0 markers, and the third whole sign-off.
* 2026-12-21-whole-signoff.rst: the layout rebuilt, the whole sign-off at -j 8 and -j 4, the routing check's markers, the V0 markers' cause and two trials on the core port inputs.
* 2026-12-21-signoff-verdict.rst: the whole sign-off of flow-b6ca859 to its end, routing above M1, and threshold swaps in the ECO stage.
* 2026-12-22-clock-check.rst: the clock check on the final layout and its extraction, skew by the budget's split, and clock pin slew at TT.
* 2026-12-22-stream-repairs.rst: the three stream unit faults, their bench runs and repairs, the fixed outline, the strengthened grid and the layout of flow-42c1ebf.
* 2026-12-22-short-revision.rst: the short revision's macro seam, its first routed layout, the project's checks and sign-off's DRC, LVS, timing and IR drop on it.
* 2026-12-23-whole-signoff.rst: the whole sign-off of revision full on the layout of flow-42c1ebf.
* 2026-12-23-clock-trials.rst: the clock tree of the final layout, and trials of tree clusters, long net splits and hold repair passes.
* 2026-12-23-short-signoff.rst: sign-off of revision short in parts, its electrical miss at the reset tree's root, and the root buffer trial.
* 2026-12-23-stale-write-stop.rst: the STREAM_DONEs to the source cores of a write ended by mem_rst_n, the marks of stale words, their bench cases, and the layouts and sign-off of both revisions that carry them.
