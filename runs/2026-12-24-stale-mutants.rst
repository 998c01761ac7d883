===========================================================
Tests for the survivors in the stale-word mend (2026-12-24)
===========================================================

Survivors
=========

The mutant check of run whole-57b85b2 left three survivors of the control
draw in the logic that holds the tags of writes ended by mem_rst_n. They
are listed below.

========  ============================================  ===============================================
Survivor  Mutant                                        Why the run stream_stale_stop missed it
========  ============================================  ===============================================
92        port 24, reset_n inverted in the logic of     cases 1 to 3 fence ports 38, 17 and 22 only
          fence_active, so the port never fences
99        port 5, fence_active stuck at 0               as for 92
102       engine 2, '!start_blocked[e]' stuck at 1,     cases 1 to 3 end writes on engine 0 only
          so a write loaded with a held tag sends its
          STREAM_STARTs at once
========  ============================================  ===============================================

A port without its fence marks no stale word, but such a word is still
discarded at the head of the buffer while its tag is held, because no
running write then has the tag. It becomes data only if it still waits
in the port when the hold ends and the later write with the tag takes
words from that port. The start block shows only while a write with a
held tag heads the order of write STARTs, which needs a late STREAM_DONE
at some source and the engine's write accepted first.

Cases added
===========

The run stream_stale_stop has four more cases (4 to 7), each after a core
reset. In each, one write of 16 one-beat blocks on every engine, over one
row of eight sources each (rows 0 to 3 in cases 4 and 6, rows 4 to 7 in
cases 5 and 7), is ended by mem_rst_n. The 32 sources hold their
STREAM_STARTs but push nothing yet, and four sync errors fill each one's
receive buffer, so that their STREAM_DONEs with [2] = 1 wait in the hub.
Fifteen rounds of reads from the other rows bring every engine round to
its held tag, and the same requesters write the same rows again. The
engine of the case (0 to 3) gets its write accepted first, while long
reads keep the lower engines busy, so that its write heads the order of
write STARTs during the hold. The sources then read again and push at
full pace for the seven cycles allowed, while the other 32 ports push 4
words each of a tag that no write has.

The case checks the following at the pins:

* every STREAM_START of a held tag reaches its core 8 cycles or more after
  the last STREAM_DONE of the ended write, and no source gets its
  STREAM_DONE before the later writes are accepted;
* each later write ends with status 0, memory holds only the words pushed
  for it, and memory takes 64 write beats for the four;
* DISCARDED_WORDS counts every word that the sources pushed after their
  STREAM_DONEs and every foreign word.

The foreign words and the sources' own stale words keep the gather busy,
so the stale words of a port still wait there when the hold ends. Without
a fence, the later write then takes them as data.

Fail-before evidence
====================

Each mutant was applied to its one instance, under a condition on the
port index or the engine number, in a scratch copy of the RTL outside the
repository. In the simulator, the twelve runs of the bench of commit
5b646b4 pass on each of the three copies, and the new run fails on each
as listed below. A further copy, with the three mutants switched on by
plusargs, was built in sign-off's shape with both benches. There too the
old bench passes all twelve runs with each mutant on, and the new run
fails with the same first errors and passes with no mutant on.

========  =============  ===========================================================================
Mutant    Cases failed   First error
========  =============  ===========================================================================
92        4 and 6        ``tag 30 done: memory 0000000007130000 holds 451343d8e991cca0, core 24 word
                         0 was 3f9702a9aca28c7b``
99        4 and 6        ``tag 0 done: memory 00000000071000a0 holds b2e3aa056eff6371, core 5 word 0
                         was 20013561351e635c``
102       6              ``STREAM_START of tag 20 at core 16 1 cycles after the last STREAM_DONE of
                         the ended write, less than 8``
========  =============  ===========================================================================

Below each memory error the case's own check names the word, for example
``stale held, engine 0 first: memory 00000000071000a0, word 0 of core 5 in
the write of tag 0, holds word 0 of the ended write``. For mutant 102 the
error is repeated at the other seven sources of row 2. The same checks
fail in a probe with fence_active stuck at 0 at each of
the 64 ports in turn (each in the two cases over its row), and with the
start block stuck off at each of the four engines in turn (each in the
case where its write goes first).

Results
=======

Run bench-9bda6fc is the bench's twelve runs on commit 9bda6fc, whose RTL
is that of 5b646b4, in the simulator and in a build of the bench in
sign-off's shape (the same tree was first committed as 59d27ec on a
branch, and the runs were made there). All twelve pass in both, and so do
the four new cases. In each case the 32 sources pushed 64 words after
their STREAM_DONEs, and the shortest wait from a source's STREAM_DONE to
its next STREAM_START was 27 cycles. The run stream_stale_stop takes
25,801 cycles, against 7,744 before. In sign-off's build it took 10.6 s,
and the twelve runs 35.7 s together, while the machine ran a compile and
a layout beside them (load about 9). In the simulator the run took 5.7 s
with its build from the cache.

Sign-off's mutant check then ran on commit 103dd8f (run mutants-9bda6fc,
``signoff run signoff/cluster_hub.toml --only mutants -j 2``, 2,007 s,
beside a whole sign-off). It caught 29 of 30 mutants over all modules and
19 of 20 in control logic, and each of the three survivors was caught by
``test=stream_stale_stop``. Its bench build ran the twelve runs in 33.9 s
together (stream_stale_stop 7.6 s), and again in 33.4 s.

=========  ===============================  ================================
Survivor   Mutant check of whole-57b85b2    Mutant check of mutants-9bda6fc
=========  ===============================  ================================
92         survived                         caught, test=stream_stale_stop
99         survived                         caught, test=stream_stale_stop
102        survived                         caught, test=stream_stale_stop
=========  ===============================  ================================

The two survivors left, 23 and 98, are those argued harmless in
runs/2026-12-20-mutants.rst.

Not run
=======

* Gate-level simulation of the longer run. Sign-off repeats every run on
  two netlists from four starts; the whole run whole-c4ae0c2 simulated the
  bench of the commit before these cases, whose stream_stale_stop took
  about 290 s a start on the final netlist, so the new run may take about
  three times that. The twelve runs now come close to the 40 s that
  sign-off asks of them together.

The fence cases rest on the gather being slow enough that a port's stale
words outlast the hold, which the other ports' words ensure here. A
faster gather could discard the stale words before the hold ends and
leave a missing fence unseen. Mutant 92 is applied to the reset term of
fence_active only, as the mutant check lists it.
