=============================
Cluster hub specification
=============================

1 Design
========

The cluster hub (``cluster_hub``) is the operand, synchronization and stream
hub of one compute cluster. It is placed once per cluster, as a long strip
between core rows 3 and 4, and serves the 64 compute cores of an 8 x 8 array
and the cluster's management core. It is built in ASAP7 for 1.47 GHz at the
SS corner (0.63 V, 100 C) as one flat level of about 213,000 synthesized
cells (265,000 placed) and 44 SRAM macros, at LANES = 1 (section 16.1).

The hub has four functions:

* Operands travel between cores on 8 row buses and 8 column buses, each with
  ``LANES`` lanes. A bus carries unicasts within its row or column, and row or
  column multicasts to all eight of its cores.
* A sync manager holds 1,024 lock or barrier objects. Locks grant in FIFO
  order from a hardware wait list, and barriers release the farthest core
  first.
* Four stream engines move strided blocks between memory, over AXI4 with
  256-bit data, and the core scratchpads.
* A management link carries configuration, status and event packets.

Core port p serves the core at row ``p[5:3]`` and column ``p[2:0]``
(p = 8 x row + column). Every core link has two credit classes with their own
buffers, so that sync responses and stream traffic never wait behind operands
that a core has not read.

The sizing parameter ``LANES`` (1 or 2) sets the lanes of every bus, and every
unit is written for both values. One lane halves the bus throughput. The
required size, about 88,000 placed cells, is missed. The first estimate gave
about 88,000 placed cells at LANES = 2 and 59,000 at LANES = 1, but the buffers,
slots and registers that this specification requires hold about 70,000 flops at
LANES = 1 on their own. The first complete synthesis (synth-complete-1) gave
213,264 cells at LANES = 1 and 294,571 at LANES = 2, and placement, the clock
trees and hold repair add about 40% more. LANES = 1 is the value built, because
it is the smaller. The figures are derived in section 16.1. Two revisions are
built from the same RTL and netlist. Revision ``full`` has the full height, and
revision ``short`` gives up the south 7% of the height to the next core tile.


2 Units
=======

The hub is made of the units below.

============================  =====  ==================================================
Unit                          Count  Contents
============================  =====  ==================================================
core_port                     64     Send side: operand and service input buffers,
                                     type decode, requests to its row bus and its
                                     column bus, the sync and stream requests.
                                     Receive side: one crosspoint slot for each lane
                                     of its row and column bus, a two-entry stream
                                     slot, a one-entry sync slot, the merge onto
                                     core_out and the two core_out credit counters.
operand_bus                   16     A round-robin arbiter for each lane, a slot
                                     credit counter for each lane and destination,
                                     the lane registers at the midpoint, and the bus
                                     queue in two 32x46 macros with its linked lists.
sync_manager                  1      Request gather, the object table in four 256x34
                                     macros, the wait registers and lock wait list,
                                     the release walker, the response distribution
                                     and the table sweep.
stream engines                4      Descriptor decode, address generation for the
                                     seven patterns, buffer reservation, delivery and
                                     gather.
stream_buffer and axi_master  1      Read and write buffers in eight two-clock 128x64
                                     macros, the AXI4 master on mem_clk, the pointer
                                     crossings and the reset handshake.
mgmt_unit                     1      Packet decode, configuration and status
                                     registers, event packets.
============================  =====  ==================================================

Bus b (0 to 7) is the row bus of row b, and bus 8 + c is the column bus of
column c. Row buses 0 to 3 join only north ports, row buses 4 to 7 only south
ports, and each column bus joins four north and four south ports. Within a
bus, a port is known by its local index, the column on a row bus and the row
on a column bus.


3 Interfaces
============

The pins are summarized below. Every field, type code, packet and register is
given in the interface specification.

=======================  ===================================================  ========  ===========  ===============
Interface                Pins                                                 Clock     Edge         Budget
=======================  ===================================================  ========  ===========  ===============
Core send link (64)      core_in_valid, _data, _type, _dest (in),             core_clk  north and    270 ps
                         core_in_credit (out)                                           south
Core receive link (64)   core_out_valid, _data, _type, _src (out),            core_clk  north and    270 ps
                         core_out_credit (in)                                           south
Management link          mgmt_in_valid, _data, mgmt_out_ready (in),           core_clk  west         370 ps
                         mgmt_in_ready, mgmt_out_valid, _data (out)
AXI4 master              axi_aw*, axi_w*, axi_b*, axi_ar*, axi_r*             mem_clk   east         410 ps
Core clock and reset     core_clk, core_rst_n                                           north-west,  asynchronous
                                                                                        west         reset
Memory clock and reset   mem_clk, mem_rst_n                                             east         asynchronous
                                                                                                     reset
Scan                     scan_en, scan_in[79:0], scan_out[79:0]               shift     west         1.0 ns
=======================  ===================================================  ========  ===========  ===============

The budget is the input and output delay outside the block, the same in both
directions.

Ports of rows 0 to 3 are on the north edge and ports of rows 4 to 7 on the
south edge, both in core-column order. core_clk enters at the north-west
corner, core_rst_n on the west edge, and mem_clk and mem_rst_n on the east
edge beside the AXI pins.


4 Operand path
==============

4.1 Pipeline and latency
------------------------

The uncontended operand path has the register stages below. The arbiters and
lane registers of each bus sit at its midpoint, so no wire in the path is
longer than half the width of the block.

=====  ========================================  ==============================================
Edge   Register                                  Wire crossed in the cycle before
=====  ========================================  ==============================================
n      input buffer entry at the send port       pin to port logic
n+1    request copy at the bus arbiter           port to bus midpoint, at most half the width
n+2    lane grant at the bus arbiter             none, the arbitration starts from flops
n+3    lane register at the midpoint             grant to the port, and the port's oldest
                                                 operand to the midpoint
n+4    crosspoint slot at the receive port       midpoint to the destination port
n+5    core_out output register                  slot merge to pin
=====  ========================================  ==============================================

An operand sampled at edge n is on core_out after edge n+5, so the
uncontended latency from the send port to the receive port is 5 cycles,
which is the limit. At the pins, core_out_valid is high 6 cycles after the
cycle in which core_in_valid was high. The latency run of the testbench
prints this figure as ``uncontended_latency_cycles``.

The request copy is the cycle that the first plan kept spare. Each bus keeps
its own copy of every port's order of operands for that bus (section 5.1),
so that the single-cycle arbitration never waits for a wire from a port.
The ports announce each new operand from flops, and each port drives the
data of its oldest operands toward the midpoint from its entry flops,
whatever the grant. The bus selects the granted port's word there, so the
grant and the data do not cross the block one after the other in one cycle.

The selection is a tree of kept stages rather than one wide OR at the
midpoint. Each pair of neighbouring ports has a stage that passes the word
of whichever of the two is granted, and two more stages merge the pairs into
halves and the halves into the lane input. Placement puts each stage between
the ports it serves, so one word per lane crosses each column boundary
instead of one per port. The tree took the first global route from 21,576
tracks of overflow to 56 and the middle cut from 86% to 44% of the M4 tracks
(section 16.3).

4.2 Core link credit loop and input buffers
-------------------------------------------

Each port has an operand input buffer of 2 x LANES entries (2 at LANES = 1
and 4 at LANES = 2, operand_buffer_depth in the package) and a service input
buffer of 2 entries (SERVICE_BUFFER_DEPTH). An entry is reused after the
credit loop below, traced for an operand that is granted at once.

=====  ==========================================================
Edge   Step
=====  ==========================================================
n      the operand is written into an input buffer entry
n+1    the bus has it in its request copy
n+2    the arbiter grants it
n+3    it leaves for the lane register, the entry is freed and the
       credit register pulses core_in_credit
n+4    the core counts the credit and launches its next transfer
n+5    the hub writes that transfer into the freed entry
=====  ==========================================================

The loop is 5 cycles, so D entries sustain D / 5 transfers per cycle. The
sustained workload of operands_per_lane_cycle (interface specification,
section 11) gives every port an equal share of the lanes' rate, 16 x LANES
operands per cycle over 64 ports, or LANES / 4 operands per cycle per port.
The operand buffer of 2 x LANES entries sustains 2 x LANES / 5, 1.6 times that
share, and keeps the share while the operands wait up to 3 cycles on average
for their grant, since 2 x LANES entries at LANES / 4 per cycle allow a loop
of 8 cycles.

The values are listed below.

======================================  ==========  ==========
Operand buffer                          LANES = 1   LANES = 2
======================================  ==========  ==========
Entries                                 2           4
Sustained rate, operands per cycle      0.40        0.80
Workload share, operands per cycle      0.25        0.50
Margin                                  1.6         1.6
Average wait covered                    3 cycles    3 cycles
======================================  ==========  ==========

The service buffer is emptied by the sync and stream gathers, with no
request copy in its loop, which stays at 4 cycles, so its 2 entries sustain
0.5 messages per cycle. Sync requests are one per core at a time, since a core waits on
at most one object, and descriptors are rare. Stream write data is limited
by the gather, which takes a port at most every third cycle and one word per
cycle over all 64 ports (section 7.5), so the service buffer never limits it.

4.3 Lane slots
--------------

Each receive port has one crosspoint slot for each lane of its row bus and of
its column bus, 4 slots at LANES = 2 and 2 at LANES = 1. A slot holds one
operand. The arbiter keeps one credit bit for each lane and destination,
and the slot returns its credit with the merge decision, which leaves the
port without a register and is registered at the midpoint. The loop is
traced below for one slot.

=====  ====================================================================
Edge   Step
=====  ====================================================================
s      the slot is written from the lane register
s+1    the merge has moved it into the core_out register, and the returned
       credit is registered in the arbiter's counter at the midpoint
s+2    the lane grants a new operand against that credit
s+3    the operand is in the lane register
s+4    the slot is written again
=====  ====================================================================

A slot therefore takes a new operand every 4 cycles, and a destination
receives up to LANES / 4 operands per cycle from one bus and LANES / 2 from
both, twice the workload's share per port. A lane moves one operand per
cycle as long as its traffic is spread over at least four destinations that
drain, which the sustained workload does. The merge needs a core_out credit
of the operand class, so a core that stops reading holds its slots, and the
divert rule (section 5.3) then moves its later operands into the queue.

4.4 Stream slot
---------------

Each receive port has a two-entry stream slot for STREAM_ACCEPT, START, DATA
and DONE. The stream side keeps a credit counter of 0 to 2 for each port,
reset to 2, and sends a word only when every target port of that word has a
credit. A slot entry returns its credit when it leaves on core_out. The loop
of one credit is traced below.

=====  ====================================================================
Edge   Step
=====  ====================================================================
d      the delivery register of a channel holds the word, and the credit
       is spent
d+1    the word is in the stream slot
d+2    the merge has moved it into the core_out register, and the port
       registers the freed credit
d+3    the stream side registers the freed credit
d+4    the credit counter holds it again
d+5    the next word for that slot entry is in the delivery register
=====  ====================================================================

The loop is 5 cycles, so one port takes up to 2 words in 5 cycles, 0.4 words
per cycle. A broadcast word goes to all its targets at once and moves at the
same rate. The two delivery channels carry at most 2 words per cycle
together, against about 3.0 words per core_clk cycle that the AXI read channel
can bring (4 words a beat at 1.1 GHz). Each channel picks a word in every
cycle, but never from the source that it picked in the cycle before, whose
next word's targets are not yet known. Channel 0 carries the STREAM_ACCEPT
answers and the messages of engines 0 and 2, and channel 1 those of engines 1
and 3, so the messages of one engine keep their order.

4.5 Sync slot
-------------

Each receive port has a one-entry sync slot for LOCK_GRANT, BARRIER_RELEASE
and SYNC_ERROR. The manager keeps a busy bit for each port, sets it when it
sends a response and clears it when the port reports that the entry has left
on core_out. It sends a response only to a port whose slot is free, and its
gather takes no new request from that port meanwhile (section 6.1). One entry
is enough, because a core waits on at most one object and so has at most one
response outstanding. The merge takes the sync slot ahead of the stream slot within
the service class.

4.6 Bus queue
-------------

Each bus has a queue of 32 entries, held in two 32x46 macros
(QUEUE_ENTRIES). An entry holds the 64 data bits, the 2-bit type and the
3-bit local index of the sender, 69 of the 92 bits. The next pointers, the
head, tail and filled flag of each of the eight destination lists and the
free entries are flip-flops. There is no multicast list. A diverting
multicast writes one copy into the list of each of its eight destinations,
one copy per cycle in destination order, and its lists count as busy from
the divert on. A multicast needs 8 free entries to divert, a unicast one.

The queue writes one copy per cycle. A divert takes a grant of lane 0, so
requests that divert in the same cycle take turns in its round-robin order.
A new divert is accepted only while at most two copies of the earlier ones
are still to be written. A full queue stops diverting, and the operand then
waits at its send port.

The queue reads one list head per cycle. A list head granted at edge g is
read from the macro in the next cycle and is in the lane register at edge
g+2, one cycle later than an operand from a port, so that lane grants
nothing in the cycle after a list grant. With 32 entries, a destination
that stops reading can take all the entries of its bus, and its senders then
wait at their ports. Traffic of the bus to other destinations, from other
senders, goes direct and keeps its rate. That is the case of finding R4.


5 Arbitration and ordering
==========================

5.1 Lanes
---------

Every lane of a bus serves every sender of the bus, so neighbour exchange
spreads over all lanes (finding R1). A lane grants a request only if that
lane's slot at every destination of the operand has a credit, all eight for
a multicast. Each port announces every new operand for a bus with its
destination, and the bus keeps these in a copy of the port's order, from
which it removes the operands that it grants. The arbiter looks at two
request entries per port, its oldest and its next operand for that bus. The
oldest can be granted on any lane. The next is granted only on lane 1 in the
same cycle as the oldest on lane 0, so the operands of one port leave a bus
in the order sent.

The list heads of the queue and the port entries are in one round-robin per
lane, 16 requests in all. A list head has no fixed priority over the ports,
so a long list does not starve a sender, and a busy sender does not starve a
list (case C6, with the bound of section 5.2). Lane 1 searches in the
opposite direction to lane 0, so the two lanes seldom pick the same request,
and it takes no list head in a cycle where lane 0 took one.

5.2 Passed-over requests
------------------------

A request that has waited without a grant for PASSED_OVER_CYCLES cycles
(register, reset value 16) reserves its destinations. One reservation is held
per bus at a time, taken by the lowest-numbered overdue request (ports 0 to 7,
then list heads 0 to 7). While it holds, no lane of the bus grants another
request that needs one of those destinations, and the reserved request takes
the first lane on which it has all its credits. This bounds the wait of a
multicast against unicast streams that keep its credits out of phase
(finding R2).

The reservation is suspended while any of its destinations has given no
credit for DIVERT_CYCLES cycles. For a port request it is also suspended
while one of its destinations has a busy list, since the request must then
divert. Traffic to the other destinations then passes, so a multicast with
one stalled receiver does not stop its whole bus, and the multicast itself
diverts into the queue (section 5.3, case C2).

A reserved request that takes the lane in place of the round-robin pick
leaves the round-robin pointer where it is, so the passed-over pick keeps its
turn. This gives the bound of case C6 at LANES = 1. It applies to a port
request whose destinations have their credits and are needed by no other
request or list of the bus, so that no list, stall or reservation holds it.
Such a request is granted at most 44 cycles after the cycle in which it
would be granted uncontended, with PASSED_OVER_CYCLES at its reset value of
16, and at most 65 cycles after it at any setting. At the pins this is at
most 6 + 44 cycles from core_in_valid to core_out_valid at the reset value.
The bound follows from the steps below.

* The request is eligible in every cycle except the hold cycle after a list
  grant, and a lane with an eligible item always grants one. Every cycle
  before its grant is therefore a grant to another item or a hold cycle.
* The round-robin pointer moves only on round-robin grants, and then toward
  the request. Each other item gets at most one round-robin grant first:
  7 ports and at most 7 list heads, since the list of the request's
  destination is empty. With the hold cycles this is at most
  7 + 2 x 7 = 21 cycles.
* Reserved grants go ahead of the round-robin. One reservation is held at a
  time, and the next is loaded two cycles after a reserved grant, so reserved
  grants are at least 3 cycles apart. A reserved list head takes 2 cycles
  with its hold cycle, and a reserved port 1.
* In the first 16 cycles at most 6 reserved grants take at most 12 cycles,
  so at least 4 of the 21 round-robin cycles are spent. From cycle 16 the
  request is overdue itself. Ports come before list heads in the reservation
  order, so only the reservation already held (2 cycles) and ports (1 cycle
  in every 3) can be reserved before it. The other 17 round-robin cycles then
  take at most 26 cycles, and 16 + 2 + 26 = 44.
* At any setting, reserved list grants every 3 cycles leave the round-robin
  1 cycle in 3, and T - 2 x ceil(T / 3) >= 21 first holds at T = 65.

No bound is derived for LANES = 2. The two lanes search from one pointer in
opposite directions, and lane 1 moves the pointer when lane 0 has nothing
eligible. A unit test of one row bus, with busy list heads and a free port
beside them, measured at most 29 extra cycles at LANES = 1 and 25 at
LANES = 2, with PASSED_OVER_CYCLES = 16.

5.3 Divert
----------

A destination counts as stalled when it has had no credit on any lane for
DIVERT_CYCLES consecutive cycles (register, reset value 8). An operand for a
stalled destination, or a multicast with any stalled destination, moves into
the bus queue through a grant of lane 0, which frees the send port for its
next operand. While a destination's list is busy, every new operand for that
destination, unicast or multicast, joins the list in the same way instead of
being granted directly. A multicast is therefore granted directly only when
all eight of its destinations' lists are empty, and a unicast never overtakes
a queued multicast to the same destination, nor the reverse (case C3). A port that diverted waits
one cycle before its next operand for that bus is considered, so that the
operand sees the list busy.

5.4 Ordering
------------

A receive port takes the slots of one bus in arrival order, and the lower
lane first among slots written in the same cycle. Together with the list rule
above, operands from one sender to one destination over one bus arrive in the
order sent, unicasts and multicasts alike. Operands of different senders to
one destination arrive in the order of arbitration.

Only one pair of a sender and a destination uses two buses: a core's operands
to itself, which travel on the row bus as unicasts or row multicasts and on
the column bus as column multicasts. Their order is free. The merge onto
core_out alternates between the row and the column bus when both have an
operand ready.

5.5 Illegal operands
--------------------

An OPERAND addressed outside the sender's row and column, a ROW_MULTICAST
naming another row, a COLUMN_MULTICAST naming another column, and a reserved
type code are dropped at the send port. The entry is freed and its credit
returned, DROPPED_OPERANDS counts the operand, and an event packet names the
sender. An operand to a core in the sender's own row, the sender included,
uses the row bus, and one to a core in its own column but another row uses
the column bus.


6 Sync manager
==============

The sync manager implements the synchronization management unit of
"Research on on-chip synchronization mechanisms and evaluation methods for
many-core processors" (section 3.1), with locks that queue waiting cores in
hardware and barriers that release the farthest core first.

6.1 Object table and pipeline
-----------------------------

The 1,024 objects are held in four single-port 256x34 macros. Object bits
[1:0] select the bank and bits [9:2] the row. Every entry has a kind, FREE
(0), LOCK (1) or BARRIER (2), and is configured over the management link
with its kind and, for a barrier, a target count of 1 to 64. Each core has a
wait register with an object index, a lock flag and a valid bit, a next
pointer for the lock wait lists and a pending bit, all in flip-flops. A core
waits on at most one object.

A request passes the stages below, one request a cycle.

=============  ================================================================
Stage          Work
=============  ================================================================
Column group   the valids of the eight ports of a column are registered, one
               port is chosen in round-robin order, and its request is copied
               into a register beside the column in the next cycle, while the
               take pulse goes to the port
Near register  a copy of each column's register beside the manager, since
               the wire from the far columns takes the whole cycle
Gather         one of the eight near registers, in round-robin order, whose
               port's sync slot is free, whose core is not pending and which
               has no request in the pipeline. The core is marked in flight
Issue          the request, or a management object request ahead of it, is
               issued and the bank is read
Read           the macro's output is registered, with the choice of bypass
               and the requester's wait bit
Modify         the entry is taken from the write-back stage, the answer stage
               or the read data, and the decision is made: the new entry, the
               error code, and whether to set the requester's wait register,
               write a next pointer or grant the lock
Write-back     the entry is written to its bank, the wait register, the next
               pointer and the lock grant decided in the modify stage are
               written, and a completed barrier is compared against the wait
               registers
Answer         an error response leaves, and the in-flight mark is cleared
=============  ================================================================

The pipeline takes one request per cycle. A column group takes one request
every 4 cycles, because its register is cleared only in the cycle after the
near register has loaded it. A request waits at issue while the modify stage
holds an entry of the same bank, because that entry is written back through
the single port in the next cycle. A request issued one cycle after another on
the same object takes the entry from the write-back stage, and one issued two
cycles after takes it from the answer stage, since the table was read before
that write.

The next pointer of an append is written one cycle after the append was
decided. When a release of the same lock follows that append in the next
cycle and needs the pointer just appended, it takes the new head from the
write-back stage (the next-pointer bypass). The wait register of the last arrival
at a barrier is written in the same cycle as the compare, so the compare
adds the last arrival itself to the pending set directly.

The requester's own grant or release leaves through the walker once its
request has passed the answer stage, and the other cores of a completed
barrier can go from the cycle after the write-back, one per cycle. At an
idle manager, an acquire of a free lock, or the arrival that completes a
barrier of target 1, raises sync_response_valid 14 cycles after the port
raises sync_request_valid (measured on the sync manager alone).

A request takes effect when the gather takes it into the pipeline. It is
judged against the state left by every request taken before it, and not at
the cycle in which the core sent it. The gather never takes a request of a
port whose sync slot is busy, whose core is pending or which already has a
request in the pipeline. Each port therefore has at most one request in the
pipeline, and its error answer always finds the slot free. The column group
does not look at these conditions. It may take a port's next request out of
the service buffer while the port is still blocked, and the request then
waits in the near register until the port is free. Meanwhile the near
register holds back the other seven ports of that column (section 17).

The pipeline model of the object table follows these stages cycle by cycle,
with the bypasses, the walker and two barrier rounds back to back (finding
R3 and case C5).

6.2 Locks
---------

An acquire of a free lock makes the core the holder and sets it pending for
LOCK_GRANT. An acquire of a held lock appends the core to the lock's wait
list, whose head and tail are kept in the object entry and whose links are
the next pointers. A release by the holder hands the lock to the head of the
list and sets that core pending for LOCK_GRANT, or frees the lock when the
list is empty. The lock thus grants in the order in which the manager took
the acquires. The releasing core gets no response.

The grants of one lock also reach the pins in that order. One lock never has
two grants waiting in the walker, because the next hand-over needs the
holder's release, and the gather takes no request of a core whose grant is
pending or not yet read. Grants of different locks, and grants against
barrier releases, leave in the walker's order (section 6.3), so their order
at the pins is free against the order in which the requests were taken. An
object write to a lock in use is the only exception, and it is not allowed
(interface specification, section 9).

6.3 Barriers and the release walker
-----------------------------------

A barrier counts arrivals against its target. The arriving cores wait, with
the object in their wait registers. On the last arrival the count returns to
zero at once, and at write-back every core waiting on that object is set
pending. The pending bits are only ever set by this compare and by lock
grants, and cleared by the walker, so a second round or another barrier that
completes during a walk adds its cores to the cores still pending (case C5).

The release walker sends one response per cycle, LOCK_GRANT or
BARRIER_RELEASE, to the farthest pending core, in the order below.
Within a row pair, the lower core index goes first, so row 0 comes before
row 7.

========  =============
Order     Rows
========  =============
1         0 and 7
2         1 and 6
3         2 and 5
4         3 and 4
========  =============

A pending core is skipped while its sync slot is busy or it has a request in
the pipeline. The walker picks in one cycle and sends in the next, and holds
its pick for one cycle whenever an error answer is about to use the response
wires. The response carries the object from the core's wait register and
clears that register. A core released early can arrive again at the same
barrier while the walk goes on, and its arrival counts in the new round
(finding R3).

6.4 Errors
----------

The errors below are answered with SYNC_ERROR to the requester, carrying the
object and the code, counted in SYNC_ERRORS and reported by an event packet.
The request has no other effect.

====  ==========================================================================
Code  Case
====  ==========================================================================
1     an acquire or an arrival from a core that is already waiting, or an
      acquire by the lock's holder
2     a release of a lock by a core that does not hold it
3     an arrival at a barrier whose target count is 0 or above 64
4     a request to an object of the wrong kind, an acquire or release of an
      object that is not a LOCK or an arrival at one that is not a BARRIER
====  ==========================================================================

The checks are made in the order of code 4, then 1 or 2, then 3. Because the
count returns to zero on the last arrival, an arrival beyond the target
within one round cannot happen, and code 3 covers only a target that can
never be met.

6.5 Sweep after a core reset
----------------------------

No reset clears the table macros. After every core reset the manager writes
every entry FREE, four entries per cycle (one in each bank) for 256 cycles,
and holds the sync requests until the sweep ends. The requests wait in the
ports' service buffers, so no credit is lost. Object packets on the
management link also wait for the end of the sweep. Locks and barriers must
be configured again after a core reset (finding R7).


6.6 Protocol models
-------------------

The lock and barrier protocol is model-checked in Murphi, in two models at
the smallest size at which requests collide. The message model was written
before the sync manager's RTL, and the pipeline model follows the RTL's
stages and was changed with them. ``make model`` runs both, and the figures
below come from run models, made on the project's machine with two threads.

==============  ===========================================  ==========  ======  ========
Model           Size                                         States      Time    Result
==============  ===========================================  ==========  ======  ========
Messages        3 cores, 1 lock, 1 barrier of target 2,      3,591,648   83 s    no error
                one-entry buffers in both credit classes
Pipeline        3 cores, 1 lock, 2 barriers in one bank      1,972,722   158 s   no error
                (targets 2 and 1), every stage, bypass and
                mask of section 6.1, the walker
==============  ===========================================  ==========  ======  ========

The message model checks that every response is one that the receiving
core's state expects, that at most one core holds the lock and that it is the
holder of record, that the lock list equals a reference FIFO of the acquires,
that the barrier count equals the unreleased waiters, that no buffer
overruns, and that no state is stuck and every state can reach one with no
waiting core. The pipeline model checks, cycle by cycle, that the entry seen
by the modify stage equals a reference table applied in pipeline order, that
no bank is read and written in one cycle, that no response meets a busy slot
or another response, and that no core is released twice (finding R3). Its
invariant also requires every core of a completed round to be pending from
the cycle after the write-back of the last arrival.

Each stall, bypass and mask was switched off once with ``make
model-negative``, and each run gave a counterexample, as listed below.

=====================================  =============================================
Switched off                           First error found
=====================================  =============================================
Service class (message model)          deadlock with all cores waiting for the lock
                                       (finding R5)
Bypass from the write-back stage       stale entry, same object one cycle apart
Bypass from the answer stage           stale entry, same object two cycles apart
Bank stall                             read and write in one bank in one cycle
Pending mask of the barrier compare    release of a core without a wait (R3)
OR into the pending set                a core of a completed round is not pending
                                       (case C5)
In-flight mask of the walker           response to a busy sync slot
Next-pointer bypass                    stale entry, release right behind an append
Last arrival joining directly          a core of a completed round is not pending
=====================================  =============================================

The first seven counterexamples are directed cases of the ``test=sync`` run.
The last arrival of every barrier round in that run needs the direct join.
A release right behind an append to the same lock has no directed case.

The models leave out the hub's operand input buffer and the buses, credit
return latency and the first credit pulses, stream traffic on the service
class, management object reads and writes, the sweep and resets, the
two-level gather (one gather register stands for both levels), the error
codes (any code is accepted), more than one faulty core, and targets above 2.
A version of the message model with the hub's operand buffer did not
finish, so these parts are left to the testbench.

7 Stream engines
================

The four stream engines follow the transfer patterns of "A homegrown
many-core processor architecture for high-performance computing" (section
3.2 and Table 1). Each engine runs one transfer at a time and has its own AXI
ID, so its responses return in order.

7.1 Descriptor and acceptance
-----------------------------

A core starts a transfer with two service messages, STREAM_DESCRIPTOR_0 and
STREAM_DESCRIPTOR_1. The descriptor gives the memory byte address (32-byte
aligned), the pattern, the direction, the block count (1 to 4,096), the block
size in 256-bit beats (1 to 256, four 64-bit words a beat), the stride in
bytes between block starts (32-byte aligned), the scratchpad word address at
each core and the target.

The port presents both words together, and the stream gather takes them out
of the service buffer in one step. The stream side decodes one descriptor at
a time, in about 7 cycles, and answers every descriptor with STREAM_ACCEPT. The
answer is accepted, busy (all four engines in use, or the memory side not
ready after a reset) or a descriptor error. A descriptor never waits for an
engine, so the write data of a running transfer never waits behind it
(case C1). An accepted transfer takes the lowest-numbered idle engine and gets
a tag of 6 bits, the engine number in bits [5:4] and a sequence number of the
engine in bits [3:0].

The decode also computes each core's word count. Cores with an index below
the remainder of the block count over the cores of the pattern get one block
more than the others. A word count above 65,535 at any core, an address or
stride that is not 32-byte aligned, a write with a broadcast pattern and
pattern 7 are descriptor errors.

7.2 Patterns
------------

The patterns and their directions are listed below. Block i is the block at
memory byte address base + i x stride. A core's words are placed at (or taken
from) consecutive scratchpad word addresses from the descriptor's scratchpad
address on, block after block, in memory order.

====  =================  =========  ===========================================
Code  Pattern            Direction  Blocks and cores
====  =================  =========  ===========================================
0     Single core        both       every block to or from the target core
1     Row                both       block i to or from core (target row,
                                    i mod 8)
2     Column             both       block i to or from core (i mod 8, target
                                    column)
3     Array              both       block i to or from core i mod 64
4     Broadcast row      read       every word to all 8 cores of the target
                                    row
5     Broadcast column   read       every word to all 8 cores of the target
                                    column
6     Broadcast          read       every word to all 64 cores
7     reserved           none       descriptor error
====  =================  =========  ===========================================

A write with pattern 4, 5, 6 or 7 is a descriptor error. The paper describes
the broadcast row and broadcast column patterns as spreading blocks along one
dimension and broadcasting along the other. The hub reads them as a
broadcast to one row or one column, with the spreading left to the software
through the row and column patterns.

7.3 Messages to the cores
-------------------------

After STREAM_ACCEPT the engine sends STREAM_START to each core that the
transfer touches, with the scratchpad address, that core's word count and,
for a write, the flag that asks the core to push its words. A broadcast sends
one STREAM_START to all its targets at once. A read then delivers its words
as STREAM_DATA, in address order. A write takes the words that the cores push
as STREAM_WRITE_DATA with the tag in the index field, block by block in
memory order. A core pushes only after its START, in scratchpad order, and
without waiting on other cores, whose words wait in their own service buffers
until their block comes.

The STREAM_STARTs of write transfers are sent one transfer at a time, in the
order in which the writes were accepted. A write's STARTs begin only after
every START of the write accepted before it has left its engine for a
delivery channel. A read's STARTs wait for no other transfer. A core that
takes part in several writes pushes their words in the order of their
STREAM_STARTs, so the oldest write always finds its words at the head of
each of its ports. Without this
order, two writes over the same cores could reach two of them in opposite
orders, and each would wait for the other for good.

A write word whose tag names no running write transfer is discarded and
counted in DISCARDED_WORDS. A word with the tag of a running write waits
until that transfer takes words from its port, and is discarded once the
transfer has ended. A tag comes round after 16 transfers of one engine, so
the words of a write ended by mem_rst_n must be gone before its tag is
used again. The engine of such a write sends STREAM_DONE with status 2 to
the requester and then, with data bit 2 set, to each other source core that
has been sent its STREAM_START, and a source core stops pushing the write's
words within eight cycles of receiving it. Each core port that sends a
STREAM_DONE with status 2 waits those eight cycles and then marks every
write word of that tag in its service buffer, and a marked word is
discarded when it reaches the head, whatever transfer runs then. A read's
STREAM_DONE with status 2 starts such a mark as well, so the tags of all
transfers ended by mem_rst_n, reads and writes, are held until no engine
has a STREAM_DONE left to send, no port has one left to send on or a mark
left to make, and eight more cycles have passed. A write accepted with a
held tag sends its STREAM_STARTs and takes words only after that, so no
mark falls on its words. The hold does not depend on what the cores
push, so it always ends, within the time that the STREAM_DONEs take to
reach their cores. Words left over from an aborted transfer therefore never
become data of a later one (case C4). The transfer ends with STREAM_DONE to
the requester, with status 0 (ok), 1 (an AXI error response) or 2 (ended by
mem_rst_n). An engine is free again once its last STREAM_DONE has gone to a
delivery channel.

7.4 AXI
-------

All AXI transfers are INCR bursts of 32-byte beats (axi_arsize and axi_awsize
3'b101) of at most 16 beats, and no burst crosses a 4 KB boundary. A block is
split into bursts at 16 beats and at every 4 KB boundary. Reads reserve space
in the engine's region of the read buffer before each burst is issued. Writes
are issued once the words of the whole burst are in the write buffer. The AXI
ID is ``{2'b00, engine}``. The read and write address channels each take the
engines in round-robin order, and up to 4 write bursts wait for their data
beats in order. Each address channel grants a burst into its output register,
or into a skid register beside it while the output waits for its ready, and
grants no further burst while the skid register is full. The ready inputs
therefore load only these two registers. Because a write burst counts as
granted once it is in the skid register, its first data beats may leave
before its address, which AXI allows. An error response (resp[1] high) on any read beat or write
response marks the transfer. The transfer still runs to its end, a read
delivers every word, and STREAM_DONE then carries status 1.

7.5 Buffers and delivery
------------------------

The read and write buffers each hold 128 beats of 256 bits in four 128x64
macros, split into four regions of 32 beats, one for each engine. Each region
is a FIFO with its own Gray-coded pointers, which cross between core_clk and
mem_clk through two-flop synchronizers. Two delivery channels, shared by the
four engines, carry the engines' messages and read words to the ports' stream
slots. When both channels target one port in one cycle, channel 0 takes the
first slot entry. Order within one channel is kept, and order between the two
channels is free.

The gather has two stages. The first takes one request a cycle from each
column of eight ports into a register, in round-robin order of the rows, and
then leaves that port out for 2 cycles, so that the port's registered pop is
seen first. The second takes one of the eight registers a cycle, again in
round-robin order, and writes a kept word into the engine's region of the
write buffer. A write word is taken at the first stage only when its engine
has room for it in the write buffer.

The engines sit at the east end and the column registers are spread over
the whole width, so each column register works from its own copy of the
engines' gather state, registered from the engines. The copy holds, for each
engine, whether a write runs, its tag, the core whose block is due, whether
the write buffer region has room, and whether a take now would end the
port's turn. Every change in an engine reaches the columns one cycle later.
At the start of a write, when the turn passes to the next core and when the
memory side drains the region, a write word therefore waits one cycle longer
than the engine alone would make it wait. When a transfer ends, a word with
its tag waits one more cycle and is then discarded as before.

A port can still be taken again three cycles after a take, and the copy
used for that pick does not yet count the earlier take. A take ends
the port's turn when it is the last word of a block before another core's
block, the last word of the transfer, or the word that fills the region. For
such a take the column leaves that engine's turn out for one cycle, until
its copy counts the take. The gather therefore never takes a word past the
end of a block or transfer, and never more words than the 32 beats of the
region hold.


8 Management link
=================

The management link is a 64-bit valid and ready link in each direction on
core_clk. A packet is a header word followed by no data word or one. The hub
answers register and object reads with a response packet, and sends event
packets for dropped operands, sync errors and stream errors. Configuration
registers set DIVERT_CYCLES, PASSED_OVER_CYCLES and which events are sent.
Status counters clear on read. The output side holds up to two words, and
mgmt_out_ready reaches only its pointer, fill and valid flops. The packet
formats and the register map are in the interface specification.


9 Memories
==========

All memories are macros of the PDK, each used through a wrapper module. The
PDK's behavioural models of the two-clock register files have the wrong
ports, so the project has its own models of all three macros, written from
the LEF and Liberty pins.

=====================  ==================  =====  =============  ==================================
Use                    Macro               Count  Size (um)      Ports and clocks
=====================  ==================  =====  =============  ==================================
Bus queues             fakeregfile_32x46   32     6.08 x 16.80   1R1W, both ports on core_clk
Stream read buffer     fakeregfile_128x64  4      8.36 x 33.60   write on mem_clk, read on core_clk
Stream write buffer    fakeregfile_128x64  4      8.36 x 33.60   write on core_clk, read on mem_clk
Sync object table      fakeram7_256x34     4      8.93 x 42.00   single port, core_clk
=====================  ==================  =====  =============  ==================================

The bus queues hold 16 x 32 operands of 92 bits, the read and write buffers
128 x 256 bits each, and the object table 1,024 x 34 bits.

The 44 macros cover 7,016 um2. Their pins sit on M4 along one edge, and they
block M1 to M4. The macros have a typical view only (0.7 V, 25 C), so they
take a 10% timing derate, and every figure below is an estimate.

=========================  ===========  ==============
Arc                        Liberty      With derate
=========================  ===========  ==============
Clock to read data         218 ps       240 ps
Setup of every input       50 ps        55 ps
Hold of every input        50 ps        55 ps
Minimum clock period       157 ps       173 ps
=========================  ===========  ==============

Each read output goes straight into a register, which leaves about
680 - 240 - 20 = 420 ps for the wire and the register's setup. The read data
of the register files is registered in the macro and holds until the next
read. A read and a write of one address at one edge return the old word. The
macro inputs need about 55 ps of hold at every corner across 2,672 input pins
(write masks are tied), so the macro clock pins hang on the register tree and
the registers that feed them sit close to their pins.


10 Clocks and crossings
=======================

The clocks are listed below, with the hold and setup uncertainty.

==================  =====  ========  ============  =====================
Clock               Mode   Period    Uncertainty   Entry
==================  =====  ========  ============  =====================
core_clk            func   0.680 ns  8 ps, 20 ps   north-west corner
mem_clk             func   0.909 ns  8 ps, 27 ps   east edge, beside AXI
core_clk, mem_clk   shift  5.000 ns  8 ps, 20 ps   the same pins
==================  =====  ========  ============  =====================

core_clk and mem_clk are asynchronous. Only the stream buffers cross between
them. Each Gray-coded pointer and each status bit of the reset handshake
crosses through a two-flop synchronizer wrapper, and the path into its first
stage is bounded by set_max_delay of one core_clk period (0.680 ns) with the
hold check cut. The buffer words themselves are written in one clock and read
in the other only behind a synchronized pointer, so they need no
synchronizer.


11 Resets
=========

11.1 Reset structure
--------------------

Each reset pin enters a reset synchronizer that asserts asynchronously and
releases on the second rising edge of its clock after the pin rises. Flops
that drive a valid, ready or credit output take that reset asynchronously, so
the output falls in the cycle the reset pin falls, without waiting for a
clock edge (finding R8). A mux in front of each makes it scannable. Every
other control flop takes the synchronized reset synchronously, and data flops
take none. In shift mode both reset pins are held inactive.

The core reset serves about 70,000 flops across the whole block, so it
reaches them through registered copies. Each unit below has its own copy,
placed beside the flops it serves, and the synchronizer drives only the
copies.

=====================================  ======
Unit                                   Copies
=====================================  ======
core_port                              64
operand_bus, with its queue            16
sync manager                           1
sync gather column groups              8
stream unit, core side                 1
stream gather column groups            8
mgmt_unit                              1
=====================================  ======

A copy asserts with the synchronizer, without waiting for a clock edge, and
releases one edge after it, on the third rising edge of core_clk after
core_rst_n rises. This edge is the synchronized release of core_rst_n
throughout this specification. The outputs that fall at once therefore still
fall in the cycle the pin falls. mem_rst_n serves only the memory side of
the stream unit and has no copies, so its synchronized release is the second
rising edge of mem_clk after the pin rises.

The copies lie all over the core, so the net from the synchronizer to their
asynchronous clears is as wide as the block and is timed by the recovery
check within one cycle. Buffered for slew alone it became one chain of 25
buffers and missed by 461 ps. The layout therefore places the core reset
synchronizer in the middle of the copies and builds a buffer tree that
splits them in halves down to groups of 8, which reaches the farthest copy
in 542 ps from the clock edge in place-5dfd6ce, 124 ps inside the recovery check.

A receiver returns its buffer depth in each credit class as one pulse per
cycle, starting on the 8th cycle after its synchronized reset releases, and
then one pulse each time it frees an entry. A neighbour that leaves reset up
to 8 cycles later therefore loses no credit. A sender starts with no credit,
so no port takes a transfer while the logic behind it is in reset. The core
tiles' link logic shares core_rst_n with the hub.

11.2 core_rst_n alone
---------------------

Everything on core_clk is reset: the input buffers, slots, lane registers,
queue lists, wait registers, the walker, the engines' core side, the
registers (back to their reset values) and the counters. Operands, sync
requests and stream messages in flight are lost. core_in_credit,
core_out_valid, mgmt_in_ready and mgmt_out_valid fall at once.

The memory side goes on. It sees the core side's ready bit fall through its
synchronizer and stops issuing bursts. It sends the data beats of the write
bursts already issued, with axi_wstrb low for every beat that it reads from
the write buffer from then on, because the transfer they belong to was lost
(interface specification, section 5.5). It accepts and discards every
response, and clears its pointers once no AXI transaction is open. The core
side holds its own ready bit low for 8 cycles after its reset and until its
engines are idle, then raises it. The memory side answers with its ready bit,
and the core side starts transfers once it sees that bit (finding R6). Until
then every descriptor decoded is answered busy and RESET_STATUS [1] reads 0.
With no AXI transaction open, the handshake takes about 15 core_clk cycles.

In the first cycle after the reset ends, a core cannot send, because it has
no credit until the hub's first credit pulses 8 cycles later. The first sync
requests are then held in the service buffers until the 256-cycle sweep ends
(finding R7), while operands and descriptors move as usual. RESET_STATUS
shows the sweep and the memory side's state.

11.3 mem_rst_n alone
--------------------

Everything on mem_clk is reset, and axi_awvalid, axi_wvalid, axi_arvalid,
axi_bready and axi_rready fall at once. The AXI transactions in flight are
abandoned, as AXI requires when the interface is reset. The core side sees the
memory side's ready bit fall through its synchronizer, and every engine that
has not yet sent its STREAM_DONE sends one with status 2 to its requester.
A descriptor whose STREAM_ACCEPT has not yet left for a delivery channel by
then is answered busy and loads no engine. The core side then clears its
pointers and holds its ready bit low for at least 8 cycles and until its
engines are idle. Every source core of
an ended write is told by its STREAM_DONE to stop pushing (section 7.3).
Words that cores still push
for an ended transfer carry its tag and are discarded (case C4), and so are
the few words that the gather still takes for it before its copy of the
engine state shows the end. All are counted in DISCARDED_WORDS. Operands and
sync traffic are not affected.

After the reset ends, the memory side keeps its ready bit low for 8 more
mem_clk cycles, so that the core side sees it low in every case, and raises
it when the core side's ready bit is high. The AXI valid outputs stay low until
then. The core side sees the bit two core_clk
cycles later, and the first descriptor accepted after that starts at once.
Descriptors decoded earlier are answered busy. A descriptor that reached
the pins earlier but is decoded after that, from its port's service buffer,
is accepted as usual.

11.4 Both resets
----------------

With both pins low, both sides reset, and the handshake lets each side start
only when the other reports ready. The outcome is that of a core reset
followed by a memory reset: no transfer survives, the sweep runs, and the
first descriptors are answered busy until the memory side is ready.


12 Scan and clock gating
========================

Every register is on a scan chain. There are 80 chains (scan_in[79:0],
scan_out[79:0]), each in one clock domain, of about 1,000 flops at most, and
none ends on a synchronizer's first stage. The chains are stitched by
location in the layout, so scan_out is tied low in the RTL. Scan flops of the
PDK have no asynchronous reset, so the flops with an asynchronous reset take
it through a mux. The 80 chains hold the 70,733 flops of place-release at
about 885 flops each. In place-0 the stitching by location left the
longest chain at 1,122 cells, over the limit of 1,000. The layout scripts
now give each clock domain its chains by cell count, and in place-release
the longest chain holds 891 cells (77 core_clk chains of at most 891 and 3
mem_clk chains of 731). Chains 77 to 79 are the mem_clk chains, and the
functional constraints time their scan ports on mem_clk, so that no scan
path crosses between the clocks; the stitch fails if the plan gives mem_clk
other chains.

Clock gates are the PDK's integrated clock gate (ICGx1_ASAP7_75t_R) behind a
wrapper. The RTL gives every data register group that loads on an enable its
own gate, so most gates drive one entry of 64 to 80 flops. The gates
instantiated in the RTL are listed below.

===========================================  ==========  ==========
Gated group                                  LANES = 1   LANES = 2
===========================================  ==========  ==========
Operand input buffer entries                 2 a port    4 a port
Service input buffer entries                 2 a port    2 a port
Crosspoint slots                             2 a port    4 a port
Sync slot, stream slot entries, core_out     4 a port    4 a port
Lane registers                               1 a bus     2 a bus
Queue copy register                          1 a bus     1 a bus
Sync manager wait registers                  1           1
Total                                        673         945
===========================================  ==========  ==========

Synthesis infers further gates for the other register groups with an enable.
The netlist of place-release (section 16.1) has 2,863 gates at LANES = 1,
the 673 above and 2,190 inferred. synth-complete-1 had 2,816 at LANES = 1 and
3,856 at LANES = 2.

scan_en drives the test enable of every gate, so shift mode clocks every
register. Mode ``shift`` holds scan_en at 1 and ``func`` holds it at 0.
Because each gate drives a small group, the spread of gated branches that
finding R12 describes for a 300-flop group is smaller here, and the tree
builder still balances every branch.


13 Floorplan
============

13.1 Revision full
------------------

The core is a rectangle of 537.408 x 179.280 um, about 3:1, in which cells
and macros fill about 52% at the floorplan stage. Scan flops dominate the
area. The first estimate was a core of about 410 x 137 um at LANES = 1 and
450 x 150 um at LANES = 2. The outline is the one that the netlist of the
first full-size layouts gave at 52%, and it is fixed, so that the die, its
pins and the macros stay in place when the netlist changes. The floorplan
script prints the utilization that the netlist gives in it, 52.4% in
flow-42c1ebf (section 16.1).

The block is read as eight column slices, each under its core column, west
to east. The bands are listed from north to south.

====================  =========================================================
Band                  Contents
====================  =========================================================
North band            port logic of rows 0 to 3, each port next to its pins
North row buses       row buses 0 to 3, east to west, arbiters and lane
                      registers at the middle of the width
Middle band           each slice's column bus with its arbiter and two queue
                      macros, the row-bus queue macros spread along the band,
                      the stream delivery and sync response paths
South row buses       row buses 4 to 7
South band            port logic of rows 4 to 7
West end              sync manager, its four table macros, the management unit
East end              stream engines, the eight buffer macros, the AXI master
====================  =========================================================

The row-bus queue macros are spread so that no vertical cut through the
middle half of the width crosses more than two macros. Macros face their
pins toward the logic they serve, and sit flush with the core edge or leave
channels wide enough for rows with taps.

13.2 Revision short
-------------------

Revision ``short`` keeps the width, every north, east and west pin at its
position in the cluster's frame, and every south pin at its x position and in
its order. Its height is that of revision ``full`` less 7%, with the cut
rounded to a multiple of 2.16 um (8 rows and 45 M4 tracks), so that rows keep
their parity and macros their M4 pin tracks. For the core of place-release
the cut is 12.96 um. The south edge moves north by the cut, and since bands
and macros are placed from the north and south edges, the height is taken
out of the middle band. The two macros of a stack keep their two halos
(2.16 um) between them, since the router cannot reach the pins at the seam
of two abutted macros, so the lower macros move 2.16 um closer to the south
edge than in revision ``full``. The same cells then fill about 52 / 0.93 = 56% at the
floorplan stage, within the revision's target of about 58%.

So that both revisions share their pins, the east and west pins and core_clk
stay within the northern 93% of the height from the first floorplan on, and
macros and bands are placed from the north and south edges. The floorplan
scripts take the revision as a setting.

13.3 Pins
---------

Each north or south column group holds its four ports in row order at the x
range of its core column, on M5 and M7. The east edge holds AXI on M4 and M6
with mem_clk and mem_rst_n. The west edge holds the management link,
core_rst_n and scan. core_clk enters at the north-west corner. Signals use
M1 to M7, and M8 and M9 carry power only.


14 Clock structure
==================

The plan had core_clk run from its pin toward the centre of the block on a
buffered trunk with a non-default rule on M6 and M7, with the tree builder
below it. Trunks to the middle of the core and to 16 taps, on M5 to M7,
were tried on one placement, and none arrived earlier than the tree
builder's own tree from the pin at the north-west corner, since a trunk
stage costs about as much as the tree's own long levels. The layout
therefore builds the whole tree with the tree builder, gated branches
included, on x12 to x24 buffers timed at M5's wire values. The targets are
an insertion delay of at most 380 ps and a skew of at most 60 ps, split as
below.

==========================================  ========
Share of the skew budget                    Budget
==========================================  ========
Tree                                        25 ps
Spread of clock-gate loads                  20 ps
On-chip variation                           15 ps
Total                                       60 ps
==========================================  ========

The register at every core port must also lie within 30 ps of the mean
arrival, at SS and at FF. The macro clock pins are cut from the tree builder's
macro tree and hung on the register tree, each through a buffer of its
own, which also keeps the hold repair at the macro inputs small (finding
R12). mem_clk gets its own tree at the east end.

The project's clock check reads the final layout with the extracted wires
of each corner. It takes the skew of arrivals midway between the early and
the late arrival against the tree and clock-gate shares (45 ps), and the
skew with derates against the whole budget, as the late arrival of one sink
less the early arrival of another, less the spread of early and late at
the node where their paths part. Clock pin slew is held to 60 ps at TT.
TT reads the SS extraction, since the kit has one set of extraction rules.
In run flow-42c1ebf the check gives the figures below.

==========================================  ========  ========  ========  ==========
Figure                                      SS        FF        TT        Limit
==========================================  ========  ========  ========  ==========
Insertion delay, latest sink                475.1 ps  340.4 ps  385.5 ps  380 ps
Skew, midway arrivals                       42.4 ps   40.6 ps   38.6 ps   45 ps
Skew with derates                           91.3 ps   68.7 ps   74.6 ps   60 ps
Port registers from the mean                19.1 ps   14.4 ps   14.3 ps   30 ps
Clock pin slew, registers and macros        68.9 ps   40.4 ps   44.3 ps   60 ps at TT
Clock pin slew, clock gates                 99.8 ps   91.2 ps   92.4 ps   60 ps at TT
==========================================  ========  ========  ========  ==========

The insertion delay at SS and TT, the skew with derates at every corner and
the slew at the clock gates at TT are open items.
The worst pair with derates parts at a third-level buffer, so the derates
on the rest of both paths take more than the 15 ps of on-chip variation.


15 Power grid and IR drop
=========================

The grid uses rails on M1 and M2 and straps on M8 and M9, and the M9 straps
are the block's supply pins. The static drop budget is 3% per rail at the
corner where the drop is analysed, 21 mV of 0.7 V. It is the block's own
share, since the cluster grid above the M9 straps adds its own drop.

The macro powers are given below. The macros have a typical view only, so
these figures are estimates. The logic power is to be measured at the
first workload run.

==================  =====  ==========  ============  ==========
Macro               Count  Each        Current each  Total
==================  =====  ==========  ============  ==========
fakeregfile_32x46   32     0.8 mW      1.14 mA       25.6 mW
fakeregfile_128x64  8      1.5 mW      2.14 mA       12.0 mW
fakeram7_256x34     4      1.2 mW      1.71 mA       4.8 mW
All macros          44                               42.4 mW
==================  =====  ==========  ============  ==========

The grid layers are listed below. VDD and VSS straps alternate, so each net
repeats at the pitch given.

=================  ===========  =========  ================  ===========================
Layer              Direction    Width      Pitch of one net  Role
=================  ===========  =========  ================  ===========================
M1, M2 rails       horizontal   0.018 um   0.54 um           cell rows
M5 ladders         vertical     0.312 um   10.8 um           under each M9 strap
M8 straps          horizontal   1.6 um     5.4 um            join ladders and macros
M9 straps          vertical     1.6 um     10.8 um           supply pins
M5 macro straps    vertical     0.312 um   1.536 um          across each macro
=================  ===========  =========  ================  ===========================

A stack of cuts from an 18 nm rail cannot reach M9 in one step, so the rails
climb to M5 ladders under the M9 straps, and the ladders climb to the M8 and
M9 straps where they cross. Each rail is therefore fed every 10.8 um. The
macros' supply pins are M4 stripes across their width, so M5 straps cross
every stripe and climb to the M8 straps. The M8 pitch of 5.4 um puts every
macro under at least three M8 straps of each net, and the 0.312 um macro
straps give each pin stripe 5 cuts and each stack 24 cuts a layer. The
sign-off analysis feeds each macro's current into its supply stripes at the
middle of the macro, so these cuts set a macro's drop.

The budget is shared out as 12 mV along the rails, 4 mV in the stacks and
ladders, and 5 mV in the M8 straps and the macro connections. A VDD rail of
M1 and M2 in parallel has about 28 ohm/um (70 and 46 ohm/um in the PDK's
layer values) and feeds 0.54 um of height, so at a logic power density p it
carries j = p x 0.54 um / 0.7 V per um. Fed at both ends of a span P, its
largest drop is j x 28 ohm/um x P^2 / 8. The drops at a density of
1 W/mm2 are listed below, and every one of them scales with the density.

====================================================  ==============
Part of the path                                      Drop at 1 W/mm2
====================================================  ==============
Rail, span of 10.8 um                                 0.3 mV
Stack from M2 to M5, single cut of 46 ohm, 17 uA      0.8 mV
M5 ladder, 5.4 um between M8 straps                   0.4 mV
Total                                                 1.5 mV
====================================================  ==============

The macros draw most of the current. Of the workload's 464 mW their timing
views give 330 mW, and the analysis adds the macro powers above to that.
Ladders every 10.8 um keep the rows beside a macro fed from both sides, and
three M8 straps of each net over every macro share its current among their
stacks. Sign-off's analysis reads 2.15% on VDD and 2.12% on VSS in
flow-42c1ebf (slackir-42c1ebf). The ladders take about 6% of the M5 tracks,
and their stacks add to the overflow of M4 and M6.

16 Budgets
==========

16.1 Cells, flops and area
--------------------------

The figures of this section come from the runs below. All cell counts
exclude the 44 macros.

=================  ============================================================
Run                Input
=================  ============================================================
synth-complete-1   synthesis of the first complete RTL, LANES = 1 and 2
synth-complete-2   synthesis of the RTL after the stream engines' timing
                   changes, LANES = 1 and 2
place-0            the first placement and global route, without placement
                   regions, on a netlist of an earlier RTL with the sync
                   manager's shortened modify stage, LANES = 1
place-release      synthesis, placement and global route of the RTL of this
                   specification, LANES = 1, with the ports held in regions for
                   the first pass of global placement
=================  ============================================================

The cell and flop counts of these runs are listed below. The placed cell
area is that of the placed cells, repair buffers included.

==========================  =====  =========  ==========  ===========  ==============
Run                         LANES  Cells      Flip-flops  Clock gates  Cell area
==========================  =====  =========  ==========  ===========  ==============
synth-complete-1            1      213,264    69,369      2,816        35,330 um2
synth-complete-1            2      294,571    92,537      3,856        49,148 um2
synth-complete-2            1      208,867    69,568      2,816        34,927 um2
synth-complete-2            2      289,578    92,608      3,856        48,840 um2
place-0, netlist            1      211,965    70,730      2,863        35,436 um2
place-0, placed             1      258,593                             43,652 um2
place-release, netlist      1      213,358    70,733      2,863        35,532 um2
place-release, placed       1      265,375                             43,984 um2
==========================  =====  =========  ==========  ===========  ==============

The first estimate of the cells of each unit is compared below with the
flops of each unit in synth-complete-1.

====================================  ==========  ==========  ==========  ==========
Unit                                  Estimated   Estimated   Flops       Flops
                                      cells,      cells,      measured,   measured,
                                      LANES = 1   LANES = 2   LANES = 1   LANES = 2
====================================  ==========  ==========  ==========  ==========
core_port, 64                         67,000      83,000      46,720      67,712
operand_bus, 16                       14,000      24,000      12,528      14,704
sync_manager                          4,000       4,000       2,109       2,109
stream engines, buffers and AXI       5,000       5,000       6,980       6,980
mgmt_unit, resets and clock gates     2,000       2,000       1,028       1,028
Total                                 92,000      118,000     69,369      92,537
====================================  ==========  ==========  ==========  ==========

The flops alone come to three quarters of the cells that were estimated at
LANES = 1. A port has 730 flops at LANES = 1 and 1,058 at LANES = 2, held
mostly by its input buffers, crosspoint slots, stream slot and output
register, and most flops of the netlist also drive an inverter. A trial
synthesis of the sync manager alone gave about 9,100 cells, against 4,000
estimated.

The required size of about 88,000 placed cells is therefore missed at either
value of LANES with the buffers that this specification requires, and it is
listed as a miss of sign-off's size check, whose bar is 1.5 times the planned
count (132,000 synthesized cells). LANES = 1 is chosen because it is the
smaller, about 213,000 synthesized and 265,000 placed cells (place-release),
against 289,578 to 294,571 synthesized cells at LANES = 2 in synth-complete-1
and synth-complete-2. The placed count adds the cells of placement to the
netlist, 24% in place-release: 10,828 tap cells, the scan muxes and the
repair buffers. The clock trees and hold repair (finding R11) come on top,
with 32,287 hold cells after the clock stage of flow-42c1ebf and 318,904
cells in its routed netlist.

The area is compared below. The first estimate counted about 52,000 flops at
LANES = 1 and 64,000 at LANES = 2, at 0.36 um2 for a scan flop and about
0.09 um2 for each other cell. The measured cell area is that of the netlist
at the floorplan stage, after the flops were turned into scan flops.

====================================  ==========  ==========  ================
Area                                  Estimate,   Estimate,   place-release,
                                      LANES = 1   LANES = 2   LANES = 1
====================================  ==========  ==========  ================
Scan flops and other cells            22,300 um2  27,900 um2  40,631 um2
Macros                                7,016 um2   7,016 um2   7,016 um2
Total                                 29,300 um2  34,900 um2  47,647 um2
Core at 52%                           56,400 um2  67,100 um2  91,757 um2
Core at about 3:1                     410 x 137   450 x 150   524.4 x 175.0
Utilization after placement                                   55.6%
====================================  ==========  ==========  ================

The core follows the measured area (finding R10) at the outline of
section 13.1. The placed utilization of 55.9% in flow-42c1ebf is within
the floorplan check's window of 51% to 56%.

16.2 Pins per edge
------------------

The pins of each edge are counted below for the core of place-release.

======  =====================================================  =====  ============================
Edge    Pins                                                   Count  Places offered
======  =====================================================  =====  ============================
North   32 ports of 154 pins (77 in and 77 out)                4,928  about 9,500 on M5 and M7
South   32 ports of 154 pins                                   4,928  about 9,500 on M5 and M7
East    AXI (424 out, 274 in), mem_clk, mem_rst_n              700    about 3,200 on M4 and M6
West    management link (132), core_rst_n, scan (161)          294    about 3,200 on M4 and M6
======  =====================================================  =====  ============================

Places are counted at twice the track pitch of each layer, along an edge of
524.4 um or a height of 175.0 um.

On the north and south edges, 4,928 pins over 524.4 um give one pin every
106 nm. The short revision keeps all of them, and its east and west pins fit
in the northern 93% of the height, about 2,950 places.

16.3 Middle cut
---------------

Long horizontal wires cross every vertical cut of the block, and only M4 and
M6 carry them. Each row lane is a full-width bus of about 73 bits in each
direction (data, type, destination column, source column and valid), so each
lane puts about 146 wires across a cut. The target is at most 75% of the
usable tracks, checked at the first global route (finding R9). The first
estimate of the wires is given below. It counted about 3,850 usable tracks at
a 137 um core and 4,300 at 150 um, after two macros' blockage on M4 and a
tenth for via stacks.

============================================  ==========  ==========
Wires across the middle cut, estimate         LANES = 1   LANES = 2
============================================  ==========  ==========
Row lanes                                     1,170       2,340
Requests, grants and slot credits             250         450
Stream delivery, 2 channels, and gather       220         220
Sync and register bus                         80          80
Total                                         1,720       3,090
Share of usable tracks                        45%         72%
============================================  ==========  ==========

The global routes of place-0 and place-release are compared below with
the router's track count at the middle of the width.

=============  =====  ======================  ======  =====
Run            Layer  Routes across the cut   Tracks  Share
=============  =====  ======================  ======  =====
place-0        M4     3,647                   3,633   100%
place-0        M6     2,238                   2,725   82%
place-release  M4     3,141                   3,645   86%
place-release  M6     2,059                   2,733   75%
place-5dfd6ce  M4     1,801                   3,712   49%
place-5dfd6ce  M6     1,176                   2,784   42%
=============  =====  ======================  ======  =====

Without placement regions the ports' logic spreads toward the middle of the
width, and the cut carries about 5,900 routes, more than three times the
estimate. Holding the ports in regions for the first pass of placement
brings it to about 5,200 in place-release, where the row buses' own nets
are the largest share, since every port's operand travelled to the bus on
its own. With the operands merged in a tree of port pairs on the way to
each bus (section 4.1), the cut carries about 2,980 routes in place-5dfd6ce,
49% of the M4 tracks and 42% of the M6 tracks, within the target. The global
route ends with an overflow of 46,363 tracks in place-0, 22,218 in
place-release and 1,153 in place-5dfd6ce, the last in the south band where
the merge trees of row buses 4 to 7 run side by side.

16.4 Timing at the ports
------------------------

Each port budget leaves the time below inside the block, after the outside
delay and the setup uncertainty.

==================  ========  ============  ===========  ============
Ports               Period    Outside       Uncertainty  Inside
==================  ========  ============  ===========  ============
Core ports          680 ps    270 ps        20 ps        390 ps
Management link     680 ps    370 ps        20 ps        290 ps
AXI4                909 ps    410 ps        27 ps        472 ps
==================  ========  ============  ===========  ============

Every port meets its budget with one register next to its pins. The one
exception is mgmt_out_data, which leaves through a 2:1 select of the two words
of the management output buffer, so that mgmt_out_ready reaches only a few
flops. The first plan put a request wire of at most half the width, a
round-robin with credit check and the grant register's setup into one cycle
of 680 ps less 20 ps of uncertainty and a 5% derate. It took half the width
as about 210 um and 120 ps with repeaters at SS. At the core of place-release
it is 262 um, about 150 ps at the same rate, and that cycle missed by 246 ps.
The arbitration cycle now starts and ends in flops beside the arbiter (the
request copy, the registered slot credits and the grants), and each wire
from or to a port has a cycle of its own (section 4.1).

The slack measured so far at core_clk is listed below. The paths into and
out of the macros use the typical-only macro models with the derate of
section 9, so every figure is an estimate.

=========================================================  ===========  ===============
Run and analysis                                           Worst slack  Total negative
=========================================================  ===========  ===============
place-release netlist, synthesis's own layout estimate     -113 ps
place-release netlist, the same with its clock trees       -25 ps
place-release netlist, ideal clocks                        -188 ps      -89,919 ps
place-0 placed, SS, ideal clocks                           -267 ps      -90,298 ps
place-release placed, SS, ideal clocks                     -246 ps      -98,336 ps
=========================================================  ===========  ===============

The worst group of place-release is the grant loop of the row buses (-246 ps
on 502 endpoints).

Timing is not closed. The clock tree, hold repair and routing are not run
yet.


17 Known limitations
====================

The behaviours below are part of the design as built. Each is a known
weakness, and software or the system must allow for it.

* A sync request that the column group has taken waits in its column's near
  register while its own port is blocked, because that core's sync response is
  still unread, its response is pending or its previous request is still in
  the pipeline (section 6.1). The other seven ports of that column wait behind
  it. A core that leaves its sync response unread therefore delays the sync
  requests of the other cores of its column until it reads it. In a unit test
  of the sync manager, core 0 left a BARRIER_RELEASE unread for 300 cycles and
  sent another arrival meanwhile. An acquire of a free lock by core 8 (same
  column) was then answered after 303 cycles, and one by core 9 (another
  column) after 14 cycles. Skipping blocked ports at the column group would
  need the 64 block bits at each column.
* The service buffer of a port is a FIFO. A stream write word waits at its
  head until the transfer reaches that word's block (section 7.3), and a
  later sync request of the same core waits behind it. Software must not
  arrive at a barrier while it still has write words queued for a block
  that other cores' words precede. If one of those cores waits at the
  barrier before it pushes its own words, neither can go on. The same holds
  for a lock release that those cores wait for.
* The tags of transfers ended by mem_rst_n stay held until each of their
  STREAM_DONEs has left its port on core_out (section 7.3), and all held
  tags are released together. A core that leaves its service messages
  unread therefore delays every write accepted with a held tag, on any
  engine, and the writes accepted after it, until it reads them. In the
  bench, a source core that read nothing for 300 cycles delayed the next
  write with the tag by about as long.
* A read ended by mem_rst_n whose target core leaves its service messages
  unread keeps its engine busy, and RESET_STATUS [1] low, until the core
  reads them, so every descriptor is answered busy meanwhile, and the held
  tags of every engine stay held. This was seen in a probe of the bench and
  not analysed further.
* A core's operands to itself keep no order between the row bus (unicasts
  and row multicasts) and the column bus (column multicasts), as section 5.4
  states.
* The hub counts at most 15 core_out credits in each class, so a core's
  receive buffer may hold at most 15 entries in each class.
* The event queue keeps one waiting place for each kind of event (one for
  each port for dropped operands). A repeat of an event whose place is still
  taken is not sent. The counters stay exact.
* At LANES = 2 no bound is derived for the wait of a port request (section
  5.2). Only the measured figure of 25 extra cycles in a unit test is known.
