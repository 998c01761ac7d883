===============================================
First mutant run and its survivors (2026-12-20)
===============================================

Sign-off's mutant check was run once the eight bench runs passed
(mutants-1, on the working copy of commit 306dec1, while the stream fix of
d9827fc was being written in it, so the run is not exactly reproducible). It
passed its bars, catching 26 of 30 mutants drawn over all modules and 18 of
20 in control logic, in 740 s. Each survivor then got a better test; the
RTL and the draw were not changed.

Survivors and the tests that followed
=====================================

The survivors of mutants-1 are listed below with the check that was added.

========  ===============================================  ==========================================  =========
Survivor  Mutant                                           Test added                                  Now
========  ===============================================  ==========================================  =========
0         port 9, bit 2 of the own-column compare          illegal operands from every port, one per   caught
          stuck at 0                                       index bit, with drop counts and events
9         bus 6 lane 0, round-robin "beyond" term          fairness on every lane of all 16 buses      caught
          stuck at 1
15        event queue round-robin over drop events         drop events checked in round-robin order    caught
22        read clock of bus 8's queue, low half,           queue lists drained on every bus            survives
          inverted
92        bus 15 queue, tail compare of a multicast        multicasts into busy lists on every bus     caught
          copy stuck at 1
97        sync table bank enable stuck at 1                object reads beside lock traffic and after  survives
                                                           a core reset
========  ===============================================  ==========================================  =========

Why two survive
===============

Survivor 22 moves the queue's read to the falling edge of the same cycle.
At LANES = 1 a lane grants nothing in the cycle after a list grant, so two
reads never come in consecutive cycles, the word read half a cycle early is
the same word, and the lane register takes it before the next read. No pin
can differ at LANES = 1; at LANES = 2 lane 1 can read in lane 0's hold
cycle, which would show it, but the bench builds the top's LANES = 1.

Survivor 97 makes every idle bank read. The read stage registers the
macro's output in the cycle right after issue with no stall between them,
and writes keep their own enable, so every used read is taken before an
extra read replaces it and the table contents are unchanged. This rests on
reading the specification's pipeline, not on a proof.

After the new tests the mutant check catches 29 of 30 and 19 of 20 (survivors
22 and 98, the latter being 97 under the new draw's numbering).

Second mutant run and its survivors
===================================

Sign-off's mutant check was run again on commit a4bec7d in a clean clone
(mutants-2). It passed its bars, catching 27 of 30 mutants over all modules
and 18 of 20 in control logic. Its survivors are listed below with the check
that answers each. The last column is the verdict of the mutant check on the
commit that adds the tests.

==========  ================================================  =================================================  ==========
Survivor    Mutant                                            Test added                                         Now
==========  ================================================  =================================================  ==========
10          bus 3, first merge stage, bit 21 of the word of   all ones, all zeros and both alternating words     caught
            ports 0 and 1 stuck at 0                          from every port on its row and column bus
23          read clock of bus 8's queue, low half, inverted   none, harmless at LANES = 1 (below)                survives
26          bus 0 lane 0, request 3 dropped from the search   every pair of senders alone on every bus           caught
            ahead of item 7
96          sync table bank enable stuck at 1                 none, harmless (below)                             survives
107         lead_valid of a port cleared in the cycle after   two operands back to back from every port on       caught
            its grant                                         both of its buses, each within 5 cycles
==========  ================================================  =================================================  ==========

Survivor 10 lived because the bench's operand pattern holds the sender's
index in bits 21:16, so no port of rows 0 to 3 sets bit 21 on its row bus.
Survivor 26 needs ports 3 and 7 of bus 0 eligible together with no request
past the round-robin pointer. Where every port sends, a lower port is
nearly always eligible, and where two ports send to one receiver each, the
slot credit keeps them in alternate cycles. Survivor 107 needs two entries
of one port to different receivers of one bus, which no earlier run sent
back to back while the bus was otherwise idle.

With the new tests (commit 7391441) the mutant check on the same draw
(mutants-3, 612 s) catches 29 of 30 and 19 of 20. Survivors 23 and 96
remain, for the reasons given below. The bench's eight runs pass and take
16.5 s in all.

Each new check was seen to fail on its mutant. The bench was built against
the mutant check's own mutated copy of the RTL, outside the repository, and
run with the mutant selected.

=========  ==========  ======================================================================
Mutant     Run         First error
=========  ==========  ======================================================================
10         bus_rules   operand at core 26 from core 25: got data ffffffffffdfffff, expected
                       ffffffffffffffff
26         bus_rules   operand at core 0 from core 7: got data 49763e1f7dc70117, expected
                       4866360e6d870106
107        latency     back-to-back operands of row index 3 took 6 cycles, the limit is 5
=========  ==========  ======================================================================

Why 23 changes no pin
---------------------

Survivor 23 is survivor 22 of mutants-1 under the new draw. The inverted
read clock samples the read enable and address at the falling edge inside
the cycle of the read instead of at the rising edge that ends it. Both come
from flip-flops (the registered list grant and the list head), so the same
word is read half a cycle early. The word is taken only through the lane
register, at the edge that ends the cycle after the read, and at LANES = 1
the lane holds for that cycle, so the next read comes at the earliest one
cycle later. A divert cannot sample the word either, because no divert is
granted in the hold cycle. The written entry is never the one being read,
since a list head is never free. In functional operation no pin can
differ. Only a scan load could set a list grant in two consecutive cycles
and show the early word, and that state is not reachable from reset.

Why 96 changes no pin
---------------------

Survivor 96 is survivor 98 of mutants-1 (97 in the draw before it). With
the enable stuck at 1, an idle bank reads at the address of the request in
the issue register. The write enables are unchanged, so the table contents
are too. A request issued in cycle I is read at the end of I, and the read
data register loads the bank's output at the end of I + 1. The extra reads
of that bank come at the end of I + 1 at the earliest, so the register
holds the right entry in cycle I + 2, which is the only cycle in which the
modify stage holds that request. Every valid cycle of the modify stage
therefore sees the right entry or a bypassed one. The entry of a stage
that is not valid reaches no output: the object response is captured by
the management unit only with its valid flag, table writes and the wait
table follow the write-back stage's valid and set flags, and the bypasses
take only from valid stages. The extra reads therefore reach no pin. This
rests on reading the pipeline and the table, not on a proof.

Third mutant run and its survivors
==================================

Sign-off's mutant check on commit 42c1ebf (bench-42c1ebf) passed its bars
but left two new survivors in the stream unit, besides 23 and 96. Each got
a better test, and the RTL was not changed. The last column is the verdict
of the mutant check on the commit that adds the tests.

========  ================================================  =================================================  ==========
Survivor  Mutant                                            Test added                                         Now
========  ================================================  =================================================  ==========
4         clear of the answer's row and column registers    stream: a descriptor answered while the            caught
          stuck on, so the answer has no target port        requester's stream slot is full
99        engine 2 sends its write STARTs while its tag     stream_stale_words on all four engines at once,    caught
          is held for an ended write                        with each second write's START checked
========  ================================================  =================================================  ==========

Survivor 4 forces the clear term ('!reset_n' stuck at 1), so answer_row and
answer_column hold 0 at all times. The answer is still routed by its index,
but the delivery sees no target port, so it neither waits for nor spends a
credit of the requester's stream slot. No earlier run answered a
descriptor while its requester's slot was full, because every core read
its service messages at once. The new phase of the stream run has core 30
read one service message in 25 cycles while its own 32-word read runs, and
sends a second descriptor once its receive buffer is full. The answer then
overwrites the oldest word in the slot, and two words of the read are lost.

Survivor 99 lets engine 2 ignore a held tag. The stale words run used only
engine 0. It now ends one 512-word write on each engine with mem_rst_n,
takes every engine's sequence number round with fifteen rounds of four
reads, and gives four second writes the first ones' tags. The ports then
push their leftover words one port after another in engine order, and each
second write's STREAM_START must reach its port only after that port has
pushed every word of the ended write. Every earlier check of the run is kept
for each engine.

Each new check was seen to fail on its mutant, applied by hand to a scratch
copy of the RTL outside the repository and selected by a plusarg.

=======  ==================  ======================================================================
Mutant   Run                 First error
=======  ==================  ======================================================================
4        stream              STREAM_DATA at core 30 tag 9 word 7 (memory 0000000000900038): got
                             04c2558fb3a33a7a, expected 224813c123e671dc
99       stream_stale_words  stale words: STREAM_START of tag 20 reached core 29 with 273 words of
                             the ended write still to push
=======  ==================  ======================================================================

With mutant 99 the second write on engine 2 then never ends, because its
gather stays off while its own words are discarded as owed.

With the new tests the mutant check on the same draw (672 s)
catches 4 in the stream run and 99 in stream_stale_words. It passes
with 29 of 30 over all modules and 19 of 20 in control logic, and only the
old survivors 23 and 96 remain, for the reasons given above. The bench's 11
runs pass and take 15.9 s in all.
