=============================
Cluster hub design review
=============================

1 Findings
==========

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Each finding below is a fault shown by a failing case. Findings R1 to
R12 come from that review, and cases C1 to C6 were added when the fixed plan
was worked through again. Every fix is part of the specification.

The last column names the testbench run, as the testbench names it by its
plusargs, the protocol model or the layout run that covers the finding.
Section 2 gives the result of each. The synthesis and layout runs are those
of section 16.1 of the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Lanes tied to senders, with one-entry slots and a credit loop of 4 to
       5 cycles, give one sender-destination pair at most a quarter operand
       per cycle. Nearest-neighbour exchange then moves 25.6 operands per
       cycle against the rated 32.
     - high
     - Every lane serves every sender, each lane has its own slot at every
       destination, slots of one bus are taken in arrival order, and the slot
       returns its credit with the merge decision (loop of 4).
     - ``test=workload``, ``test=bus_rules`` (neighbour exchange)
   * - R2
     - Two unicast streams on row 0 keep the credits for (0,3) and (0,5) out
       of phase, so a row multicast is never eligible, as a queue head
       either, and everything behind it waits.
     - high
     - A request passed over for PASSED_OVER_CYCLES reserves its
       destinations on its lane until it has all its credits.
     - ``test=bus_rules`` (multicast against two unicast streams, bound on
       its wait)
   * - R3
     - Core (0,0) is released first and arrives again at the same barrier
       while rows 3 and 4 wait for their release. It gets an error or is
       released twice.
     - medium
     - The waiting set goes to the release walker and the count returns to
       zero at once. An arrival beyond the target is judged within one
       round.
     - pipeline model (two rounds back to back), ``test=sync`` (R3)
   * - R4
     - An operand for a receiver busy for 1,000 cycles heads a single FIFO
       queue, and every later diverted operand of the bus waits behind it
       until the senders block.
     - medium
     - One linked list per destination in the queue macros, each head
       competing on its own. New operands for a destination join its list
       while it is not empty.
     - ``test=bus_rules`` (stalled receiver, other destinations keep their
       rate)
   * - R5
     - Core (0,0) waits at a barrier and reads nothing. Its neighbours fill
       its receive buffer with operands and then arrive. The release needs an
       operand credit, which returns only after the release.
     - high
     - Two credit classes on every link, each with its own wire and buffer.
       The core accepts service messages whatever operands it has not read.
     - message model (both credit classes), ``test=sync`` (R5 and T1, full
       operand buffers)
   * - R6
     - A core-only reset moves the core read pointer from 24 to 0 while the
       mem_clk write pointer stays at 40, so the next transfer delivers
       40 stale words. The write buffer sends stale data the same way.
     - high
     - Two-way reset handshake. The side in reset freezes its Gray pointer,
       the other side drains or discards and clears its own, and a
       synchronized status bit releases the side in reset.
     - ``test=core_reset``, ``test=mem_reset``
   * - R7
     - A lock held when core_rst_n pulses stays held, so the first acquire
       after the reset waits forever. In gate simulation the table starts
       random, and the first acquire can hang there too.
     - high
     - After every core reset the manager writes every entry FREE, four per
       cycle for 256 cycles, and holds sync requests until then. Objects are
       configured again after a reset.
     - ``test=core_reset`` (R7), gate simulation from random starts
   * - R8
     - AXI valid outputs stay high for two or three cycles after mem_rst_n
       falls. A hub that leaves reset one cycle before a core tile loses its
       first credit pulse for good.
     - medium
     - Flops that drive valid, ready or credit outputs take the reset
       asynchronously. Receivers return credits from the 8th cycle after
       their reset ends.
     - ``test=core_reset`` (outputs low as the reset asserts, core models
       released late), ``test=mem_reset`` (AXI outputs)
   * - R9
     - At a 118 um core with LANES = 2, the row lanes, requests, stream
       delivery and gather put about 3,150 wires across the middle cut,
       against about 2,900 usable M4 and M6 tracks.
     - high
     - A cut budget of at most 75% of usable tracks, the core sized from the
       flop count, two stream delivery channels, no middle cut through
       more than two queue macros, and a tree of kept stages that merges the
       ports' operands toward each bus.
     - place-0, place-release and place-5dfd6ce (global route)
   * - R10
     - The buffers, slots and registers imply at least 43,600 flops at
       LANES = 2, 15,900 um2, more than the 14,500 um2 planned for all
       cells.
     - high
     - The area is derived from the flop count, for a first core of about
       410 x 137 um (LANES = 1) and 450 x 150 um (LANES = 2).
     - synth-complete-1, place-release
   * - R11
     - Hold buffers at 2,672 macro inputs, hold repair, row repeaters and
       the clock tree add some 30,000 cells to the synthesized count, so
       "88,000 as placed" is missed by far.
     - medium
     - LANES is chosen from the projected placed count, and the macro clock
       pins hang on the register tree.
     - place-0, place-release, first clock tree
   * - R12
     - A receive-side clock gate driving 300 slot flops adds 40 to 80 ps
       against an ungated counter beside it, beyond the 60 ps skew target
       and the 30 ps window at port registers.
     - medium
     - The tree builder balances everything below the trunk, gated branches
       included, within 25 ps for the tree and 20 ps for gate loads.
     - first clock tree
   * - C1
     - A descriptor waits in the service buffer for a free engine. The write
       data of a running transfer sits behind it in the same buffer, so the
       running transfer never completes and no engine frees. The hub hangs.
     - high
     - A descriptor is taken out of the service buffer at once and answered
       accepted or busy. It never waits there.
     - ``test=stream`` (case 1)
   * - C2
     - A passed-over multicast has one receiver that has stopped reading. Its
       reservation blocks every request for its other destinations, so the
       whole bus stops, and a barrier that needs operands on that bus can
       deadlock.
     - high
     - The reservation is suspended while any of its destinations has given
       no credit for DIVERT_CYCLES, and the multicast diverts into the
       queue.
     - ``test=bus_rules`` (case 2)
   * - C3
     - With a separate multicast list, a unicast and a later multicast from
       one sender to one destination leave from different list heads and can
       arrive out of order.
     - high
     - No multicast list. A diverting multicast writes one copy into each
       destination's list, and a multicast goes direct only when all its
       destinations' lists are empty.
     - ``test=bus_rules`` (case 3)
   * - C4
     - After mem_rst_n ends a write transfer, the words that its cores still
       push stay in the gather and become the data of the next transfer.
     - high
     - Each write transfer has a tag, sent in STREAM_START and carried by
       every write word. Words with another tag are discarded and counted.
       A tag comes round after 16 transfers of an engine. The requester
       and every source core of a write ended by mem_rst_n get STREAM_DONE
       with status 2, and the sources stop pushing its words; each port
       marks the words of that tag still in its buffer for discard, and the
       tags of ended writes are held until every such STREAM_DONE has
       reached its core and the marks are made.
     - ``test=stream`` (case 4), ``test=mem_reset``,
       ``test=stream_stale_words``, ``test=stream_stale_stop``
   * - C5
     - A second barrier completes while the walker releases the first. Its
       set replaces the walker's set, and the cores of the first that were
       not yet released wait forever.
     - high
     - The walker ORs each new set into its pending set and always releases
       the farthest remaining core.
     - pipeline model, ``test=sync`` (case 5 and T6)
   * - C6
     - With one lane and list heads ahead of ports by fixed priority, a
       queue that keeps refilling wins every grant, and a port whose
       destination is free waits without bound.
     - medium
     - List heads and port requests share one round-robin per lane, and a
       reserved grant leaves the round-robin pointer in place. The wait is
       bounded at LANES = 1 (specification, section 5.2).
     - ``test=bus_rules`` (case 6)


2 Results
=========

The testbench results below come from run bench-release, the lock, design
and bench checks of sign-off, in which all eight runs passed at LANES = 1.
The model results come from run models. The testbench builds the hub with its default
of LANES = 1, so no finding is checked at LANES = 2 by the testbench. A
finding is marked open while a run that covers it is missing or misses its
target.

.. list-table::
   :header-rows: 1
   :widths: 6 94

   * - Id
     - Result
   * - R1
     - Passes in ``test=workload``, with operands_per_lane_cycle 0.9974
       against at least 0.98, and in ``test=bus_rules``, where neighbour
       exchange moves 1.000 operands per lane and cycle.
   * - R2
     - Passes in ``test=bus_rules``. The row multicast waited at most 28
       cycles against two unicast streams, within the testbench's bound of
       48.
   * - R3
     - Passes in the pipeline model (1,972,722 states, no error) and in
       ``test=sync`` (three rounds back to back, and T5).
   * - R4
     - Passes in ``test=bus_rules``. With one receiver stalled, its row bus
       keeps 0.950 of its rate, against at least 0.9.
   * - R5
     - Passes in the message model (3,591,648 states, no error) and in
       ``test=sync`` (R5 and T1).
   * - R6
     - Passes in ``test=core_reset`` and ``test=mem_reset``.
   * - R7
     - Passes in ``test=core_reset``. Open for gate simulation from random
       starts, which has not been run.
   * - R8
     - Passes in ``test=core_reset`` and ``test=mem_reset``.
   * - R9
     - Passes in place-5dfd6ce. Without placement regions (place-0) the global route puts
       3,647 routes across the middle cut on M4 (100% of its tracks) and
       2,238 on M6 (82%), with an overflow of 46,363 tracks. With the ports
       held in regions for the first pass of placement (place-release) it
       puts 3,141 on M4 (86%) and 2,059 on M6 (75%), with an overflow of
       22,218 tracks. With the operands merged toward each bus in a tree of
       port pairs (place-5dfd6ce) it puts 1,801 on M4 (49%) and 1,176 on M6
       (42%), and the overflow falls to 1,153 tracks. The target is met. No
       more than two macros lie on any vertical cut.
   * - R10
     - Passes in place-release. The core is sized from the netlist's area,
       524.4 x 175.0 um, and the placed utilization is 55.6% against the 52%
       planned. synth-complete-1 has 69,369 flops at LANES = 1, and the
       netlist of place-release 70,733.
   * - R11
     - Open. place-0 placed 258,593 cells and place-release 265,375 at
       LANES = 1, against the 88,000 planned, so the size target is missed
       and listed as a miss of sign-off's size check, and LANES = 1 is kept
       as the smaller. The hold buffers
       and the macro clock pins wait for the first clock tree run.
   * - R12
     - Open. No clock tree has been built yet.
   * - C1
     - Passes in ``test=stream``. Eight descriptors from four cores are all
       answered, four accepted and four busy.
   * - C2
     - Passes in ``test=bus_rules``. Behind a passed-over multicast with a
       stalled receiver, the bus keeps 1.003 of its rate, against at least
       0.8.
   * - C3
     - Passes in ``test=bus_rules``.
   * - C4
     - Passes in ``test=stream``, ``test=mem_reset``, where 205 write words
       of the ended transfers were discarded, ``test=stream_stale_words``
       and the first three cases of ``test=stream_stale_stop``: a source
       that stops pushing, words of another port with the ended write's
       tag, and a source that gets its STREAM_DONE late (run
       bench-0ddbec7). Its four held-tag cases pass in run bench-9bda6fc.
       Each ends one write on every engine, over 32 sources that hold
       their STREAM_DONEs unread, and writes the same rows again with the
       held tags, with each engine once at the head of the write START
       order. In each case the 32 sources pushed 64 words after their
       STREAM_DONEs and none reached memory, and the shortest wait from a
       source's STREAM_DONE to its next STREAM_START was 27 cycles.
       Case 8 passes in run bench-faac37c: a read ended by mem_rst_n
       whose STREAM_DONE waits in its requester's stream slot for service
       credit, and a write with its tag that takes 16 words from that
       requester, all of which reach memory in order with none
       discarded.
   * - C5
     - Passes in the pipeline model and in ``test=sync``. In case 5, 6
       releases of the first barrier went before the second joined, and 42
       after it.
   * - C6
     - Passes in ``test=bus_rules`` at LANES = 1. The free port's operand
       took 10 cycles beside busy list heads, within the testbench's limit
       of 26. The design's bound is 44 cycles beyond the uncontended grant.
       Open at LANES = 2, where no bound is derived and the testbench does
       not run.

The models were run with ``make model`` and ``make model-negative``, and
all nine switched-off checks gave a counterexample.


3 Runs
======

The testbench has the runs below, named by their plusargs.

============================  ===========================================================
Run                           Contents
============================  ===========================================================
``test=workload``             sustained operand workload, throughput figures and the
                              activity for power
``test=latency``              uncontended latency figure
``test=bus_rules``            unicast and multicast on rows and columns, neighbour
                              exchange, multicast against two unicast streams, stalled
                              receiver, illegal destinations from every port,
                              round-robin fairness of every lane, queue lists with
                              multicasts on every bus, C2, C3 and C6
``test=sync``                 lock FIFO order, barriers farthest first, back-to-back
                              rounds, full operand buffers, errors, C5 and the model
                              counterexamples
``test=stream``               the seven patterns in both directions where they exist,
                              AXI errors, 4 KB boundaries, C1 and C4
``test=core_reset``           core_rst_n alone in mid-traffic, an access in the first
                              cycle after it, and an object read after the sweep
``test=mem_reset``            mem_rst_n alone in mid-traffic, an access in the first cycle
                              after it, and C4
``test=management``           registers, object writes and reads beside lock traffic,
                              events and the round-robin order of drop events
``test=stream_reset_decode``  mem_rst_n at each step of a descriptor's decode and answer
``test=stream_stale_words``   C4 with the ended write's words pushed up to the end of
                              the allowance and its tag reused
``test=stream_rate``          word rate of the delivery channels to one port, two
                              ports and a broadcast
``test=stream_stale_stop``    C4 with a source that stops pushing, with another port's
                              words of the tag, with a late STREAM_DONE, with held
                              tags on every engine over sources on every port, and
                              with a read's STREAM_DONE held for credit ahead of a
                              write with its tag
============================  ===========================================================

The layout runs that cover findings are synth-complete-1, place-0 and
place-release with their global routes, and the first clock tree run, which
has not been made yet. The protocol models are the message model, with both credit
classes, and the pipeline model of the object table, with its bypasses and
the release walker over two barrier rounds.
