================================
Cluster hub interface
================================

1 Conventions
=============

Core port p (0 to 63) serves the core at row p[5:3] and column p[2:0]. The
fields of port p sit at [64p+63:64p] of a data bus, [4p+3:4p] of a type bus,
[6p+5:6p] of an index bus and [2p+1:2p] of a credit bus. A core index names a
core the same way, row in bits [5:3] and column in bits [2:0]. Bit 0 of a
port's credit pair is the operand class and bit 1 the service class.

A transfer on a core link is one cycle with valid high. The links have no
ready signal and use credits only. The management link and AXI use valid and
ready, and a word moves at a rising edge where both are high. On the
management link, valid and the word stay unchanged until the word moves or
core_rst_n falls. "Pulse" means high for exactly one cycle. All core and
management pins are on core_clk and all AXI pins on mem_clk. Bits marked 0
are sent as 0 and ignored on receipt.


2 Pins
======

The pins of ``cluster_hub`` are listed below.

=====================  ===  =====  ========  ===============================================
Pin                    Dir  Width  Clock     Description
=====================  ===  =====  ========  ===============================================
core_clk               in   1      none      core clock, 1.47 GHz
core_rst_n             in   1      none      core reset, asynchronous, active low
mem_clk                in   1      none      memory clock, 1.1 GHz, asynchronous to core_clk
mem_rst_n              in   1      none      memory reset, asynchronous, active low
core_in_valid          in   64     core_clk  transfer from core p
core_in_data           in   4096   core_clk  64 bits for each port
core_in_type           in   256    core_clk  4-bit type code for each port
core_in_dest           in   384    core_clk  6-bit index for each port
core_in_credit         out  128    core_clk  credit pulses to core p, two classes
core_out_valid         out  64     core_clk  transfer to core p
core_out_data          out  4096   core_clk  64 bits for each port
core_out_type          out  256    core_clk  4-bit type code for each port
core_out_src           out  384    core_clk  6-bit index for each port
core_out_credit        in   128    core_clk  credit pulses from core p, two classes
mgmt_in_valid          in   1      core_clk  management word to the hub
mgmt_in_data           in   64     core_clk  word to the hub
mgmt_in_ready          out  1      core_clk  the hub takes the word
mgmt_out_valid         out  1      core_clk  management word from the hub
mgmt_out_data          out  64     core_clk  word from the hub
mgmt_out_ready         in   1      core_clk  the management core takes the word
axi_awvalid            out  1      mem_clk   write address channel
axi_awid               out  4      mem_clk   {2'b00, engine}
axi_awaddr             out  48     mem_clk   byte address of the burst
axi_awlen              out  8      mem_clk   beats minus 1, at most 15
axi_awsize             out  3      mem_clk   always 3'b101
axi_awburst            out  2      mem_clk   always 2'b01 (INCR)
axi_awready            in   1      mem_clk
axi_wvalid             out  1      mem_clk   write data channel
axi_wdata              out  256    mem_clk   four words, word 0 in [63:0]
axi_wstrb              out  32     mem_clk   byte strobes
axi_wlast              out  1      mem_clk   last beat of the burst
axi_wready             in   1      mem_clk
axi_bvalid             in   1      mem_clk   write response channel
axi_bid                in   4      mem_clk   engine of the response
axi_bresp              in   2      mem_clk   write response
axi_bready             out  1      mem_clk
axi_arvalid            out  1      mem_clk   read address channel
axi_arid               out  4      mem_clk   {2'b00, engine}
axi_araddr             out  48     mem_clk   byte address of the burst
axi_arlen              out  8      mem_clk   beats minus 1, at most 15
axi_arsize             out  3      mem_clk   always 3'b101
axi_arburst            out  2      mem_clk   always 2'b01 (INCR)
axi_arready            in   1      mem_clk
axi_rvalid             in   1      mem_clk   read data channel
axi_rid                in   4      mem_clk   engine of the beat
axi_rdata              in   256    mem_clk   four words, word 0 in [63:0]
axi_rresp              in   2      mem_clk   read response
axi_rlast              in   1      mem_clk   last beat of the burst
axi_rready             out  1      mem_clk
scan_en                in   1      none      scan shift enable, 1 in shift mode
scan_in                in   80     shift     scan chain inputs
scan_out               out  80     shift     scan chain outputs, tied low in the RTL
=====================  ===  =====  ========  ===============================================

The sizing parameter ``LANES`` (1 or 2) changes no pin.


3 Core links
============

3.1 Transfers and credits
-------------------------

A transfer carries data, a type code and a 6-bit index. On core_in the index
is the destination, or the row or column of a multicast. On core_out the hub
puts the sending core there for operands, the tag for stream messages and 0
for sync responses. The type code fixes the credit class.

Each direction has two credit classes, each with its own credit wire and its
own buffer at the receiver. A sender may start a transfer of a class only
while it holds a credit of that class, and spends one credit with each
transfer. A sender starts with no credit. A receiver returns its buffer depth
in each class as one credit pulse per cycle, starting in the 8th cycle after
its synchronized reset releases, and afterwards one pulse each time it frees
an entry. The hub's operand buffer holds 2 x LANES entries
(operand_buffer_depth in the package) and its service buffer 2
(SERVICE_BUFFER_DEPTH), so after every core reset it returns that many pulses
on each wire. SIZES gives both depths. The logic behind the core pins leaves
reset at the third rising edge of core_clk after core_rst_n rises (the
synchronizer releases at the second, and a registered copy in each unit one
edge later), and core_in_credit is first high after the 8th rising edge after
that, the 11th after the pin rises.
When two entries free in one cycle, the second pulse follows in the next
cycle. A transfer on core_in without a credit is a protocol error of the core,
and the testbench checks that it never happens.

The hub counts up to 15 credits in each class of core_out_credit, so a core's
receive buffer may hold at most 15 entries in each class. A core returns its
credits by the same rule, from the 8th cycle after its own reset ends.

The core accepts a service message whatever operands it has not read, so a
lock grant or barrier release never waits behind operands.

3.2 Type codes from core to hub
-------------------------------

The codes on core_in_type are listed below. Codes 0x0 to 0x3 are in the
operand class and codes 0x4 to 0xF in the service class.

=====  ====================  =======  ===============================  ===========================
Code   Name                  Class    Index (core_in_dest)             Data
=====  ====================  =======  ===============================  ===========================
0x0    OPERAND               operand  destination core                 operand
0x1    ROW_MULTICAST         operand  row in [5:3], the sender's own,  operand, to all 8 cores of
                                      [2:0] ignored                    the row, sender included
0x2    COLUMN_MULTICAST      operand  column in [2:0], the sender's    operand, to all 8 cores of
                                      own, [5:3] ignored               the column, sender included
0x3    reserved              operand                                   dropped as illegal
0x4    LOCK_ACQUIRE          service  ignored                          [9:0] object
0x5    LOCK_RELEASE          service  ignored                          [9:0] object
0x6    BARRIER_ARRIVE        service  ignored                          [9:0] object
0x7    reserved              service                                   dropped as illegal
0x8    STREAM_DESCRIPTOR_0   service  ignored                          descriptor word 0
0x9    STREAM_DESCRIPTOR_1   service  ignored                          descriptor word 1
0xA    reserved              service                                   dropped as illegal
0xB    reserved              service                                   dropped as illegal
0xC    STREAM_WRITE_DATA     service  transfer tag                     one word of a stream write
0xD    reserved              service                                   dropped as illegal
0xE    reserved              service                                   dropped as illegal
0xF    reserved              service                                   dropped as illegal
=====  ====================  =======  ===============================  ===========================

Data bits above the object in sync requests are ignored. An OPERAND to a core
in the sender's own row, the sender included, travels on the row bus. One to
a core in the sender's column but another row travels on the column bus.

3.3 Illegal transfers
---------------------

The transfers below are dropped at the send port. The buffer entry is freed
and its credit returned, DROPPED_OPERANDS counts the transfer, and an event
packet with code 0x01 names the sending core.

* An OPERAND to a core outside the sender's row and column.
* A ROW_MULTICAST naming another row than the sender's.
* A COLUMN_MULTICAST naming another column than the sender's.
* A reserved type code, in either class.
* A broken descriptor pair (section 5.3).

3.4 Type codes from hub to core
-------------------------------

The codes on core_out_type are listed below. Operands keep the code they were
sent with.

=====  ====================  =======  ======================  =============================================
Code   Name                  Class    Index (core_out_src)    Data
=====  ====================  =======  ======================  =============================================
0x0    OPERAND               operand  sending core            operand
0x1    ROW_MULTICAST         operand  sending core            operand
0x2    COLUMN_MULTICAST      operand  sending core            operand
0x4    LOCK_GRANT            service  0                       [9:0] object
0x6    BARRIER_RELEASE       service  0                       [9:0] object
0x7    SYNC_ERROR            service  0                       [9:0] object, [15:12] error code
0x8    STREAM_ACCEPT         service  tag, or 0 if not        [0] accepted, [1] descriptor error
                                      accepted
0xA    STREAM_START          service  tag                     [15:0] first scratchpad word address,
                                                              [31:16] word count, [32] push write data
0xB    STREAM_DATA           service  tag                     one 64-bit word of a stream read
0xD    STREAM_DONE           service  tag                     [1:0] status, [2] 1 at a source core
                                                              that is not the requester (section 5.4)
=====  ====================  =======  ======================  =============================================

Other data bits are 0. The hub sends no other code.


4 Sync requests and responses
=============================

A core sends LOCK_ACQUIRE, LOCK_RELEASE or BARRIER_ARRIVE with the object in
data [9:0]. A granted acquire is answered with LOCK_GRANT, a barrier round
with BARRIER_RELEASE to every core that arrived, and an error with
SYNC_ERROR. A correct release gets no answer. A core waits on at most one
object at a time, from its acquire until its grant or from its arrival until
its release.

The error codes are listed below. An erroneous request has no other effect.
Each error is counted in SYNC_ERRORS and reported by an event packet with
code 0x02 that names the requester.

====  ========================================================================
Code  Case
====  ========================================================================
1     an acquire or an arrival from a core that is already waiting, or an
      acquire by the lock's holder
2     a release by a core that does not hold the lock
3     an arrival at a barrier whose target count is 0 or above 64
4     an acquire or release of an object that is not a LOCK, or an arrival at
      an object that is not a BARRIER
====  ========================================================================

The checks are made in the order of code 4, then 1 or 2, then 3, and the
first that applies gives the code.

A sync request takes effect when the manager takes it into its pipeline. It
is judged against the state left by every request taken before it, and not
against the state at the cycle in which the core sent it. A request waits in
its port's service buffer behind that core's earlier service messages, and
stream write words there wait until the transfer reaches their block
(section 5.4). Requests from different ports can therefore be taken in any
order, however far apart they were sent. Among requests that become ready in
the same few cycles, the order of taking is the manager's round-robin order
and is free. A core's request that was sent before its own grant or release
arrived can be taken after it. For example, a release sent while the core
still waits in the lock's list is a correct release if the grant goes out
first.

A lock is granted in the order in which the manager took the acquires. When
a barrier's last arrival is taken, the count returns to 0 and every core
waiting on that object becomes pending. LOCK_GRANT and BARRIER_RELEASE leave
the manager one per cycle for the whole hub, to the farthest pending core,
in the order below. Within a pair of rows, the lower core index goes
first, so all of row 0 comes before row 7. A later round of the same or
another barrier that completes during a walk adds its cores to the pending
cores, and the order then applies to the union.

=====  ===============
Order  Rows
=====  ===============
1      0 and 7
2      1 and 6
3      2 and 5
4      3 and 4
=====  ===============

The manager sends a response to a port only when that port's one-entry sync
slot is free. The walker skips a core whose slot is still busy or whose own
request is still in the manager, and sends its response once neither holds.
The order above therefore holds only among the cores that are not skipped.

The grants of one lock reach the pins in the order in which the manager took
its acquires. One lock never has two grants waiting at once, because the
next hand-over needs the holder's release, and the manager judges no request
of a core whose grant is pending or not yet read. Grants of different locks,
and grants against barrier releases, leave in the farthest-first order
above, so their order at the pins is free against the order in which the
requests were taken. The only exception is an OBJECT_WRITE to a lock in use,
which section 9 forbids.

The manager judges a port's request only while that port's sync slot is
free, its core is not pending a grant or release, and no earlier request of
that port is still in the manager. It takes requests in two steps. The
register of the port's column takes the request out of the service buffer,
and returns its service credit, even while the port does not meet these
conditions. The request then waits beside the manager until they are met,
and the other seven ports of that column (ports c, 8 + c, ..., 56 + c) wait
behind it. A core that leaves a sync response unread therefore delays the
sync requests of the other cores of its column until it reads it.


5 Stream transfers
==================

5.1 Descriptor
--------------

A core starts a transfer with STREAM_DESCRIPTOR_0 followed directly, in its
own service traffic, by STREAM_DESCRIPTOR_1. The fields of word 0 are listed
below.

=======  ========================================================================
Bits     Field
=======  ========================================================================
[47:0]   memory byte address of block 0, 32-byte aligned ([4:0] = 0)
[50:48]  pattern, 0 to 7 (section 5.2)
[51]     direction, 0 read (memory to scratchpads), 1 write (scratchpads to
         memory)
[63:52]  block count minus 1, for 1 to 4,096 blocks
=======  ========================================================================

The fields of word 1 are listed below.

=======  ========================================================================
Bits     Field
=======  ========================================================================
[7:0]    block size in 256-bit beats minus 1, for 1 to 256 beats (4 words each)
[31:8]   stride in bytes between block starts, 32-byte aligned ([12:8] = 0)
[47:32]  scratchpad word address of the first word at each core
[53:48]  target core index, a row in [5:3] for row patterns or a column in
         [2:0] for column patterns
[63:54]  ignored
=======  ========================================================================

Block i (0 to count minus 1) occupies memory bytes from
address + i x stride, for 32 bytes times the block size. Addresses wrap at
2^48. Target bits that the pattern does not use are ignored.

5.2 Patterns
------------

The patterns follow Table 1 of "A homegrown many-core processor architecture
for high-performance computing" (section 3.2). They are listed below with the
cores that each block goes to or comes from.

====  =================  =========  =============================================
Code  Pattern            Direction  Cores
====  =================  =========  =============================================
0     Single core        both       every block, the target core
1     Row                both       block i, core (target row, i mod 8)
2     Column             both       block i, core (i mod 8, target column)
3     Array              both       block i, core i mod 64
4     Broadcast row      read       every word, all 8 cores of the target row
5     Broadcast column   read       every word, all 8 cores of the target column
6     Broadcast          read       every word, all 64 cores
7     reserved           none
====  =================  =========  =============================================

At each core, the words of its blocks occupy consecutive scratchpad word
addresses from the descriptor's scratchpad address on, in memory order. The
core places them, since the hub sends only the first address and the word
count. A core's word count is the number of words that it receives or sends,
4 times the block size times its number of blocks. With row, column and array
patterns, the cores whose position in the pattern (the column, the row, or
the core index) is below the block count modulo 8 (or 64) get one block more
than the others, and a core without a block gets no STREAM_START.

5.3 Acceptance
--------------

The hub answers every descriptor with STREAM_ACCEPT, before any other
message of the transfer reaches the requester. The answers are listed below.

=========================  ========  ======  =========================================
Answer                     Data [1]  [0]     Index
=========================  ========  ======  =========================================
accepted                   0         1       tag of the transfer
busy                       0         0       0
descriptor error           1         0       0
=========================  ========  ======  =========================================

A descriptor is busy when all four engines are in use, or when the memory side
is not ready after a reset. A busy descriptor is not kept, and the core may
send it again. A descriptor error is a write with pattern 4, 5, 6 or 7, a read
with pattern 7, an address or a stride with a low bit [4:0] set, or a word
count above 65,535 at any one core. A descriptor error is answered as one
even while every engine is in use. Every descriptor error is counted in
STREAM_ERRORS and reported by an event packet with code 0x03.

The hub decodes one descriptor at a time and answers it about 7 cycles after
taking it. An accepted transfer takes the lowest-numbered idle engine.

A STREAM_DESCRIPTOR_1 that does not directly follow a STREAM_DESCRIPTOR_0 of
the same port, and a STREAM_DESCRIPTOR_0 directly followed by any other
service message, are dropped when they reach the head of the service buffer.
They get no answer, and are counted in DROPPED_OPERANDS and reported by an
event packet with code 0x01, like any illegal transfer. A
STREAM_DESCRIPTOR_0 waits at the head of the buffer until the next service
message of its port arrives.

The tag is 6 bits, the engine in [5:4] and the engine's own sequence number
in [3:0], which starts at 0 after a core reset and counts up with every
transfer that the engine accepts.

5.4 Messages of a transfer
--------------------------

Once a transfer is accepted, every core that it touches gets one
STREAM_START with the tag in core_out_src and the fields below.

=======  ==========================================================
Bits     Field
=======  ==========================================================
[15:0]   scratchpad word address of the core's first word
[31:16]  word count of the core
[32]     1 for a write, where the core must push its words
[63:33]  0
=======  ==========================================================

A read then delivers STREAM_DATA words with the tag. At each core, the words
of one tag arrive in address order and follow that core's STREAM_START. A
core placed by a broadcast pattern receives every word.

For a write, each source core pushes its words as STREAM_WRITE_DATA after its
STREAM_START, in scratchpad order, with the tag in core_in_dest. The
STREAM_STARTs of write transfers are sent one transfer at a time, in the order
in which the writes were accepted. A core that takes part in several writes
must push their words in the order of their STREAM_STARTs. A core must push
without waiting on another core, because the hub takes the words of the blocks
in memory order and the other cores' words wait in their own service buffers
until their block is reached. A word whose tag names no running write transfer
is discarded, and DISCARDED_WORDS counts it. A word with the tag of a running
write transfer waits at the head of its port's service buffer until the
transfer takes words from that port, and the port's later service messages,
sync requests included, wait behind it. If the transfer ends first, the word
is then discarded and counted in DISCARDED_WORDS. Words beyond a core's word
count are handled the same way.

The transfer ends with one STREAM_DONE to the requester, after the last
STREAM_DATA word of the transfer has been delivered to the requester (when it
is among the targets) and, for a write, after the last write response. The
status values are listed below.

======  ==============================================================
Status  Meaning
======  ==============================================================
0       ok
1       an AXI error response on any read beat or write response
2       ended by mem_rst_n, whatever AXI errors came before
======  ==============================================================

A transfer with an AXI error still runs to its end, and a read delivers every
word, including those of the failed beats. A transfer ended by mem_rst_n
sends no word to any core after its STREAM_DONE. Words already in a core's
stream slot still reach it.

A write ended by mem_rst_n also sends one STREAM_DONE with status 2 and
[2] = 1 to each source core that has been sent its STREAM_START, other than
the requester, after that STREAM_START. The requester and every source
core that has been sent its STREAM_START thus get one STREAM_DONE with
status 2 each. A core that gets it for a write whose words
it pushes stops pushing them: it may still send words of the tag in the
cycle in which the STREAM_DONE is on core_out and in the seven cycles after
it, and sends none later. After every STREAM_DONE with status 2, of a
read or a write, the hub discards each word of the tag that the core has
sent by then, wherever it waits in the port's service buffer, and counts
it in DISCARDED_WORDS. The tag of every transfer ended by mem_rst_n is
held. A later write with the same tag sends its STREAM_STARTs only once
every such STREAM_DONE has reached its core and those eight cycles have
passed. No word of an ended write thus becomes data of a later transfer,
no discard falls on a word of a running write, and no later transfer waits
for words that an ended write's cores do not push.

A status of 1 or 2 at the requester is counted in STREAM_ERRORS and reported
by an event packet with code 0x03 that names the requester. A STREAM_DONE
with [2] = 1 is neither counted nor reported.

5.5 AXI transfers
-----------------

The hub is an AXI4 master with the fixed fields below.

=========================  =====================================================
Field                      Value
=========================  =====================================================
axi_awid, axi_arid         {2'b00, engine}
axi_awsize, axi_arsize     3'b101, 32 bytes a beat
axi_awburst, axi_arburst   2'b01, INCR
axi_awlen, axi_arlen       beats minus 1, at most 15
axi_wstrb                  all ones, or all zeros for a beat read from the
                           write buffer after the memory side has seen the
                           core reset, about one core_clk and three mem_clk
                           cycles after core_rst_n falls
=========================  =====================================================

Up to two beats read before then keep their strobes and their data, and can
still go out after core_rst_n has fallen. Each burst ends after 16 beats, at
a 4 KB boundary or at the end of its block, whichever comes first. An engine
issues its bursts in memory order. Word k of a beat (k = 0 to 3) is
data [64k+63:64k], and word 0 has the lowest address. A read burst is issued
only when its beats have room in the engine's region of the read buffer, and
a write burst only when all its beats are in the write buffer. Responses of
one engine must return in order, which AXI gives for one ID. A response with
resp[1] high is an error. axi_bid[3:2] and axi_rid[3:2] are ignored.
axi_bready and axi_rready are high from the third rising edge of mem_clk
after mem_rst_n rises.


6 Management link
=================

6.1 Packets to the hub
----------------------

A packet is a header word followed by no data word or one. The header's
opcode is in [63:60]. The packets that the hub accepts are listed below.

======  ================  ==================================================  ==========
Opcode  Packet            Header fields                                       Data word
======  ================  ==================================================  ==========
0x1     REGISTER_WRITE    [15:0] register address                             [31:0]
                                                                              value
0x2     REGISTER_READ     [15:0] register address                             none
0x3     OBJECT_WRITE      [9:0] object, [17:16] kind, [24:18] barrier target  none
0x4     OBJECT_READ       [9:0] object                                        none
======  ================  ==================================================  ==========

Other header bits are ignored. A header with another opcode is dropped as a
one-word packet. Kind values are 0 FREE, 1 LOCK and 2 BARRIER. Kind 3 is
stored as written and behaves like FREE. The barrier target is 1 to 64 for a
barrier and is stored only for that kind. A target of 0 or above 64 makes
every arrival at the barrier an error with code 3.

6.2 Packets from the hub
------------------------

The packets that the hub sends are listed below. A response packet is sent
as two words in a row, in consecutive cycles while mgmt_out_ready is high,
and no event packet comes between them.

======  ================  ==========================================  ==============================
Opcode  Packet            Header fields                               Data word
======  ================  ==========================================  ==============================
0x8     READ_RESPONSE     [15:0] register address                     [31:0] value, [63:32] 0
0x9     OBJECT_RESPONSE   [9:0] object                                [33:0] entry, [63:34] 0
0xE     EVENT             [21:16] core, [7:0] event code              none
======  ================  ==========================================  ==============================

The hub carries out packets in the order received, and a read whose answer
cannot yet enter the two-word output buffer holds the packets behind it. An
OBJECT_WRITE and a REGISTER_WRITE get no answer.

6.3 Event packets
-----------------

The event codes are listed below. EVENT_ENABLE selects which are sent. It is
applied when the event happens, so an event already waiting is still sent.

====  ====================  =============================================
Code  Event                 Core field
====  ====================  =============================================
0x01  dropped operand       sending core
0x02  sync error            requester
0x03  stream error          requester
====  ====================  =============================================

Events wait in a queue of 8. Each kind has one waiting place (one for each
port for dropped operands). An event whose place is still taken is counted
but not sent, so a burst of errors from one source gives at least one packet.
Waiting sync errors go first, then stream errors, then dropped operands in
round-robin order of the ports. A dropped-operand event is chosen one cycle
before it enters the queue, from the ports waiting then, and at most one
enters every second cycle. A drop that arrives in that cycle waits for a
later turn even where the round robin would have put it first.

6.4 Object entry
----------------

The entry returned by OBJECT_RESPONSE is the table word, with the layout
below. Bits not listed for a kind are 0.

=======  =======  ===============================================================
Bits     Kind     Field
=======  =======  ===============================================================
[33:32]  all      kind, 0 FREE, 1 LOCK, 2 BARRIER (3 as written)
[19]     LOCK     held
[18:13]  LOCK     holder
[12]     LOCK     wait list not empty
[11:6]   LOCK     head of the wait list
[5:0]    LOCK     tail of the wait list
[13:7]   BARRIER  target count
[6:0]    BARRIER  arrivals in the current round
=======  =======  ===============================================================

The next pointers of the wait list are flip-flops of the manager and are not
readable.


7 Registers
===========

Register values sit in data bits [31:0]. Bits outside the listed fields,
[63:32] included, read as 0 and are ignored on write. The registers are
listed below.

=======  ====================  ======  ===========  ===========================================
Address  Name                  Access  Reset        Fields
=======  ====================  ======  ===========  ===========================================
0x0000   ID                    R       0x0C1B0001   hub identifier
0x0004   SIZES                 R       see below    [1:0] LANES, [7:4] operand buffer depth,
                                                    [11:8] service buffer depth, [19:12] queue
                                                    entries, [23:20] engines, [27:24] stream
                                                    slot depth
0x0010   DIVERT_CYCLES         RW      8            [7:0] cycles without credit before an
                                                    operand diverts
0x0014   PASSED_OVER_CYCLES    RW      16           [7:0] cycles passed over before a request
                                                    reserves its destinations
0x0018   EVENT_ENABLE          RW      0x7          [0] dropped operand, [1] sync error,
                                                    [2] stream error
0x0100   DROPPED_OPERANDS      RC      0            illegal transfers dropped at send ports
0x0104   SYNC_ERRORS           RC      0            SYNC_ERROR responses
0x0108   STREAM_ERRORS         RC      0            descriptor errors and DONE status 1 or 2
0x010C   DISCARDED_WORDS       RC      0            write words discarded
0x0110   RESET_STATUS          R       see below    [0] sync sweep busy, [1] memory side ready
=======  ====================  ======  ===========  ===========================================

SIZES reads 0x02420221 at LANES = 1 and 0x02420242 at LANES = 2. A write of 0
to DIVERT_CYCLES or PASSED_OVER_CYCLES stores 1. Each bus keeps a copy of
these two registers, which takes a new value one cycle after the register. The counters (RC) are
32 bits, saturate at 0xFFFFFFFF and clear when read. A read returns the count
before the events of its own cycle, and those events are kept in the cleared
counter. A read of another address returns 0, and a write to a read-only
(R or RC) or unmapped address is ignored. Every register takes its reset
value at a core reset.


8 Where requests meet
=====================

Wherever two requests can meet on one address or resource, the outcome is
given below, or it is stated that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two lanes of one bus write slots of one receive port in one cycle
     - Each lane has its own slot. The merge takes the lower lane first, then the other.
   * - An operand slot, a stream word and a sync response are ready for one port in one cycle
     - Each waits in its own slot. The merge sends one message a cycle. It alternates between the operand and the service class, and takes the sync slot before the stream slot. Each class needs a core_out credit of its own.
   * - Row and column bus operands are ready for one port
     - The merge alternates between the two buses. Their order is free.
   * - Two acquires of one lock in one cycle
     - The manager takes one request a cycle, in the round-robin order of its gather. The first taken gets the lock if it is free, and the second joins the wait list. Which port goes first is free.
   * - A release and an acquire of one lock in one cycle
     - They are taken one after the other in round-robin order. If the release is taken first and the wait list is empty, the acquire is granted. Otherwise the acquire joins the wait list.
   * - The last arrival and another arrival at one barrier in one cycle
     - They are taken one after the other. The first completes the round, and the second counts in the next round.
   * - An arrival at a barrier during its release walk
     - It counts in the new round. A request of a core that is still pending waits, in its service buffer or beside the manager (section 4), until the core's release has left the sync slot, and then counts in the new round too. If the new round completes during the walk, its cores join the walk.
   * - Two barriers complete during one walk
     - Their cores are merged into one pending set and released farthest first.
   * - A management write to an object in use
     - See section 9.
   * - Two diverts into one bus queue in one cycle
     - The queue takes one copy a cycle, in round-robin order of the requests. The other operand waits at its port and diverts later.
   * - A multicast and a unicast for one destination
     - From one sender on one bus they arrive in the order sent, queued or not. From different senders the order is that of arbitration.
   * - Two delivery channels target one port in one cycle
     - Both words enter the two-entry stream slot, channel 0 first. Order between the channels is free, and order within a channel is kept.
   * - Two descriptors arrive when one engine is free
     - The hub decodes one descriptor at a time, taking them in round-robin order of the ports. The first gets the engine, and the second is answered busy after it.
   * - A core's error answer and its own grant or release
     - A waiting core that sends another request gets error 1. If its wait completes while that request is in the manager, the error answer and the grant or release can reach the core in either order. The order is free.
   * - A counter is read in a cycle with an event
     - The read returns the count before the event, and the event stays in the cleared counter.

Operands from one sender to one destination stay in order. The only
exception is a core's operands to itself, which use the row bus for unicasts
and row multicasts and the column bus for column multicasts. The order
between those two groups is free.


9 Management writes to objects in use
=====================================

An OBJECT_WRITE replaces the whole entry with the new kind, a count of 0, no
holder and an empty wait list. It enters the manager's pipeline ahead of any
waiting core request and so takes effect between two sync requests. Cores
that were waiting on the object keep their wait registers, and a new request
from one of them is answered with error 1. Cores that waited for a lock never
get a grant and are freed only by a core reset. Cores that waited at a
barrier are released with the next round that completes on that object.
Cores already pending a response still get it. Software must therefore write
an object only while no core uses it. An OBJECT_READ
returns the entry as it stands between two requests, and no object packet is
taken during the sweep after a core reset.


10 Resets at the pins
=====================

Each reset asserts asynchronously. The outputs below fall in the cycle the
reset pin falls, and stay low until the logic behind them is out of reset.

==========  ==========================================================================
Reset       Outputs low at once
==========  ==========================================================================
core_rst_n  core_in_credit, core_out_valid, mgmt_in_ready, mgmt_out_valid
mem_rst_n   axi_awvalid, axi_wvalid, axi_arvalid, axi_bready, axi_rready
==========  ==========================================================================

The outcome of each reset alone, and what a request finds in the first cycle
after it, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Outcome
   * - core_rst_n alone
     - Every transfer on core_clk in flight is lost. The memory side completes every AXI transaction already issued, with the strobes of section 5.5, discards the responses and clears its pointers before it reports ready.
   * - First cycle after core_rst_n
     - A core has no credit, so it sends nothing until the hub's credit pulses start in the 8th cycle after the synchronized release. Sync requests then wait in the service buffers until the 256-cycle sweep ends (RESET_STATUS [0] low). Operands and descriptors move as usual, and descriptors are answered busy until RESET_STATUS [1] is high. Object packets wait for the end of the sweep. mgmt_in_ready rises at the first rising edge after the synchronized release (the fourth after core_rst_n rises), and register packets are taken from then on. A packet behind a waiting object packet waits with it (section 6.2).
   * - mem_rst_n alone
     - AXI transactions in flight are abandoned. Each active transfer ends with STREAM_DONE status 2 to its requester, and each active write also sends STREAM_DONE status 2 to its source cores (section 5.4), which stop pushing its words. Operands and sync traffic are not affected.
   * - First cycle after mem_rst_n
     - The AXI valid outputs stay low until the memory side has cleared, and axi_bready and axi_rready are high from the third rising edge of mem_clk after mem_rst_n rises. Descriptors are answered busy until RESET_STATUS [1] is high, two core_clk cycles after the memory side reports ready.
   * - Both resets
     - The outcome of core_rst_n followed by mem_rst_n.
   * - AXI responses during mem_rst_n
     - Not accepted, since axi_bready and axi_rready are low.
   * - AXI responses during core_rst_n alone
     - Accepted and discarded by the memory side. No core sees them.

Barrier targets and lock objects must be written again after every core
reset, since the sweep makes every object FREE.


11 Figures of the testbench
===========================

The testbench prints the figures below.

=================================  ==================================================
Figure                             Meaning
=================================  ==================================================
operands_per_lane_cycle            operands delivered per cycle in the sustained
                                   workload, divided by 16 x LANES, at least 0.98.
                                   In that workload every core sends its unicasts
                                   in turn to the other seven cores of its row and
                                   of its column. Other spreads of destinations
                                   give less.
operands_per_cycle                 operands delivered per cycle in that workload
uncontended_latency_cycles         cycles from the edge that samples core_in_valid to
                                   the edge after which core_out_valid is high, at
                                   most 5
=================================  ==================================================

The hub's uncontended latency is 5 cycles. A testbench that drives
core_in_valid from edge k and first samples core_out_valid high at edge m
prints m - k - 2. At the pins, core_out_valid is high 6 cycles after the
cycle in which core_in_valid was high.
