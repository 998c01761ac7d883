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
