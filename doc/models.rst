Protocol models
===============

We checked the ordering of misses, refills, store-through writes, credits, invalidations and queued stores in two
Murphi models before the store queue and the miss unit were written. The L2 link model follows the messages between
the block and its L2 slice, one operation at a time. The pipeline model follows S1, S2, S3, the merge write and the
array arbitration cycle by cycle, because the pipeline reads the tags and the queue in one cycle and writes them a
cycle or two later. Both are checked exhaustively by rumur. ``make model`` builds and runs them in ``build/murphi``
(it is not part of CI), and fails on any error, deadlock, failed invariant, missing tool or a run past five minutes.

Both models are finite: every run accepts a fixed number of loads, stores and outside writes and then stops. A state
that still has work and cannot move is therefore a deadlock. Every idle field is undefined, so that equal states
merge.

L2 link model
-------------

``murphi/l2_link.m`` holds the block and the L2 as two sides that exchange messages. The block side has the lines
of one set, the miss entries, the store queue with its credits and a single pipeline slot in which one request at a
time reaches S3 in program order. A load in that slot waits (is replayed) while a store to its chunk is queued,
while its line has an open miss, or while every miss entry is busy. The L2 side reads a line when it starts the
refill, sends four beats in order with no other refill in between, performs stores in the order sent and returns
their credits in that order, and performs writes of a second core, each followed by an invalidation and its
acknowledge. Eviction of a valid line may happen at any time, which covers every victim choice. Allocation disable
is covered by letting any miss start as "no install".

Each line has two watched chunks, carried by beat 0 and by beat 3, so that a waiting load is answered both before
the install and with it. A message that its receiver does not expect (a beat for no open miss, a credit with no
store sent, a store with no free L2 buffer, an acknowledge with no invalidation) is an error.

=====================================  =====  ============================================
parameter                              value  reason
=====================================  =====  ============================================
lines of the set                       2      a miss and a store on different lines
miss entries                           2      both lines missing at once
store-queue entries                    2      a store waiting behind another
credits                                2, 1   both: credit order, and a store out of credits
own stores per line                    1
second-core writes                     1      one invalidation
loads                                  4
=====================================  =====  ============================================

The model checks the following.

* Ownership: a valid line holds the L2 value or the value of a queued store to it, except while an invalidation
  for it is on its way, and a line is never installed while it is already present.
* Data: a load returns a value the L2 has performed, never a younger store of its own, never a value older than
  its own earlier store to the chunk, and never one older than a write whose invalidation was acknowledged before
  the load was accepted, or than what an earlier load of the chunk returned.
* Order: stores reach the L2 in program order, and each credit frees the entry that the L2 performed.
* Deadlock: every request is answered and the queue drains.

It leaves out the cycle timing, the array arbitration and the pipeline replays, which the pipeline model covers,
as well as segment operations, resets and more than one invalidation in flight.

Pipeline model
--------------

``murphi/pipeline.m`` is one set with two ways. Its tables are the tags and the data of one watched chunk in each
way, the store queue, the miss entries, the refill buffer, the replay buffer and the merge register. Each firing of
the ``clock`` rule is one cycle, with the LSU request, a refill beat, a store credit and the pseudo-LRU choice as
its inputs. The L2 side takes miss requests, starts refills, performs stores and sends invalidations between cycles.
The array arbitration is as specified: the merge write, a refill beat, an invalidation's tag write, then S1 (the
replay buffer first, then an invalidation lookup, then a new request). A request that cannot finish in S3 is
replayed with the requests behind it, and a tag write replays S2 and S3. The only bypass is the R1 one: a store in
S2 merges onto the chunk of a store hit in S3 on the same way, else onto the merge being written, and a load counts
the store in S3 as queued.

The watched chunk has two bytes, so that a merge onto a stale chunk loses a byte. The model starts with line 0 in
way 0 and a line that the LSU never touches in way 1, so that the first miss has to choose a valid victim. It runs
twice, with the watched chunk in beat 0 (written with the victim clear) and in beat 3 (written with the install).

=====================================  =====
parameter                              value
=====================================  =====
sets, ways                             1, 2
lines used by the LSU                  2
miss entries                           2
store-queue entries, credits           2, 1
bytes in the watched chunk             2
stores, loads, invalidations           2, 2, 1
=====================================  =====

The model checks the following.

* Data: every load returns, byte for byte, the youngest older store to it or the L2 value, taken when the load
  was accepted. This covers hits and refill answers.
* Ownership: a valid way holds its line as the L2 and the queued stores have it (except during its own merge
  write), a line sits in one way at most, no line is valid while a miss on it is open, and the victims of open misses
  differ. At an invalidation acknowledge the line is in no way and every open miss on it is "no install".
* Order: stores enter the queue in program order after any replay, and every accepted request gets exactly one
  response, with at most one response per cycle.
* Deadlock: the checker runs with stuttering detection, so a state whose only successor is itself fails.

It leaves out the skid buffer and port registers (a request is accepted when S1 is free and nothing waits in the
replay buffer), more than one set, the segment buffer, the pseudo-LRU update (any allowed way may be the victim),
beats of two refills in the refill buffer at once (the L2 starts a refill only after the last beat of the previous
one is written), and the rate at which beats arrive. Every refill beat takes an array cycle in the model. A design
that lets a "no install" beat that answers nothing skip its cycle is not covered.

Results
-------

These are the figures of ``make model`` on 4 threads. The times leave out the compile, which takes a few minutes
for each run.

==================  ===========  ============  ========  ======
run                 states       rules fired   time (s)  result
==================  ===========  ============  ========  ======
l2_link             13,887,302   47,459,143    114       passed
l2_link_credit1     13,642,678   46,500,247    98        passed
pipeline            3,153,342    22,296,783    87        passed
pipeline_beat3      3,157,573    21,450,847    86        passed
==================  ===========  ============  ========  ======

Both models passed with the rules as the specification states them. They found no fault in the design, but
several rules had to be made precise before they passed, and each is now in the specification:

1. A miss waits only for older stores to its line. The miss entry records how many queue entries existed when it
   was allocated, counts that number down with each credit, and waits while one of those entries is on its line.
2. A store that enters the queue marks every open miss on its line "no install", sent or not, and waits for that
   miss's last beat.
3. When a store enters the queue in the cycle in which a "no install" refill processes its last beat, the store
   must not be left waiting for that miss. In the model the store sees the miss as open, and the last beat clears
   the wait of every entry, the new one included.
4. S3 uses the miss entries and tags as they were at the start of the cycle. A miss entry that closes in that cycle
   is not yet free for a load in S3, and the victim is chosen from the tags before any write of that cycle (a tag
   write in that cycle replays the load anyway).
5. An invalidation lookup is replayed by a tag write like any other request.
6. The invalidation tag write clears the way that the lookup found. If a refill has taken that way in the meantime,
   the new line is lost, which is safe in a store-through cache.
7. The block may assume nothing newer of refill data than the line as the L2 read it when it started the refill.
8. "Started after the acknowledge" means accepted at the LSU port after the cycle in which ``l2_inv_ack`` pulses.

Deliberately broken copies
--------------------------

To show that each check can fail, we ran copies of the models in ``build/murphi`` with one rule removed, and one of
them through ``make model`` as well, which then exits with an error. Each copy failed within a few seconds. Each trace was turned into a directed case in ``tests/cases`` and assigned to a testbench run.

=========================================  ============================================  =======================================  ====================
rule removed                               checker report                                case                                     run
=========================================  ============================================  =======================================  ====================
miss waits for older stores (link)         valid line holds neither L2 nor queued value  murphi_miss_waits_older_store            ``test=ordering``
store marks waiting misses, not only sent  load returned a younger store                 murphi_younger_store_marks_waiting_miss  ``test=ordering``
miss waits only for older stores (link)    deadlock                                      murphi_miss_store_no_deadlock            ``test=ordering``
invalidation marks an open miss (link)     valid line holds neither L2 nor queued value  murphi_inv_during_refill                 ``test=invalidate``
R1 bypass from S3 and the merge register   valid way does not hold its line              murphi_store_chunk_bypass                ``test=store_chunk``
load counts the store in S3 as queued      load hit returned a wrong value               murphi_load_behind_store                 ``test=store_chunk``
tag write replays S3                       valid way does not hold its line              murphi_store_victim_beat0                ``test=refill_race``
tag write replays S2                       line valid while a miss on it is open         murphi_load_install_race                 ``test=refill_race``
"no install" answering beat takes a cycle  two responses in one cycle                    murphi_answer_vs_hit                     ``test=ordering``
tag write replays an invalidation lookup   open miss may still install at the ack        none                                     ``test=invalidate``
=========================================  ============================================  =======================================  ====================

The last case is harmless in data. There the miss was allocated after the invalidation had arrived, so its refill
already carries the new line. We keep the replay because it makes the acknowledge rule hold as stated.

Pipeline model of the final revision
------------------------------------

``murphi/pipeline_final.m`` is the pipeline model with store-to-load forwarding added as the specification states it
(section Forwarding rules). In S2 a load compares its chunk with every valid queue entry and with the store in S3,
byte by byte, and takes each byte from the youngest matching store, which is the S3 store if it matches and
otherwise the matching entry nearest the tail. It is covered when every byte is matched and no matching entry is
marked. While forward disable (below) is clear, a covered load is answered in S3 from the forwarded bytes whatever
its tag lookup found, never allocates a miss, and replays only on a tag write of its set. Any other load checks the
queue again in S3 and replays while an entry on its chunk is still queued at the start of that cycle. Once all of
them have left it completes from the arrays or misses as in the base. Fill answers and invalidation lookups are
never compared. A store in S3 replays when it finds the queue full at the start of its cycle, whatever credit
returns in that cycle.

The mark is set in the cycle in which the block takes an invalidation from the L2 port. Every valid entry that has
been written to the L2, or is written in that cycle, is marked whatever its line, and a store that enters the
queue starts unmarked. The tables, the stalls and the R1 bypass are those of the base model.

The model also holds ``MODE`` bit 2 (forward disable) of the ECO revision. S2 keeps the array result of a covered
load beside the forwarded bytes, and S3 gates the covered bit with the bit in one place, for both the replay
causes and the completion, as the specification states it (section Pipeline of the final). With the bit set a
covered load is handled as a partly covered one: it replays while an entry on its chunk is queued and then completes
from the arrays or misses. A write can change the bit in any cycle, so the bit is an input of the ``clock`` rule
rather than a state variable, with its own free value in every cycle. It is only read for a load in S2 or S3, and in
every other cycle it is held at 0, because both values lead to the same state there. Two loads in S2 and S3 in one
cycle see the same value, as they do in the RTL, where the bit is one flop.

The invalidation carries a write of another core. When the L2 sends it, it writes a new value into both bytes of
the line. The data check uses the order in which the L2 performs the writes: our stores as it performs them, the
other core's write where it happened, and our stores not yet performed after both. Every load must return, byte by
byte, its youngest older store, or the other core's value when that store (or the initial value) was performed
before it. A load accepted after the acknowledge must return the other core's value there, and one accepted earlier
may return either. Until the acknowledge a valid way may still hold the old bytes. Ownership, order and deadlock are
checked as in the base.

The two bytes of the watched chunk stand for the load's doubleword. With two stores and a queue of two they give
every kind of coverage that the rules distinguish: one store over both bytes, two stores with one byte each, a
younger store over an older one on the same byte, and a single store on one byte (partly covered).

=====================================  =====
parameter                              value
=====================================  =====
sets, ways                             1, 2
lines used by loads                    2
lines used by stores                   1
miss entries                           2
store-queue entries, credits           2, 1
bytes in the watched chunk             2
stores, loads, invalidations           2, 2, 1
=====================================  =====

Two decisions were needed to write the model:

1. A store is written to the L2 at the earliest in the cycle after it enters the queue, because the queue is a
   register (the RTL takes one cycle more). The first version of this model wrote it in its S3 cycle. With that
   timing a store could be credited in the S2 cycle of a load that had read the arrays before the store's merge
   write, and the load would then complete from the arrays with the stale chunk, which the hardware cannot do.
2. The queue is kept in age order and shifts on a credit, so the model has no slot numbers. The S2 select and the
   S3 AND-OR of the specification are modeled as the value taken in S2. That they agree rests on the rule that the
   S3 store never takes the slot of a valid entry, which the model states but cannot break.

It leaves out what the base model leaves out, and also stores to the second line, the pseudo-LRU touch of a
covered load, parity, segment faults and both resets. Stores go to line 0 only so that the run stays under three
minutes (with stores to both lines it explored 8,728,859 states in 264 s). Line 1 still has its own loads,
misses, victims and invalidations, and an invalidation of line 1 marks the stores of line 0. Only the beat-0
placement of the watched chunk is run, because forwarding does not read the arrays and the beat-3 run of the base
covers the install. Of forward disable it leaves out the path of a ``MODE`` write (the maintenance handshake, the
synchronizer and the window of free order at the pins), the reset value of the bit and the counters. The bit at 1
in a cycle stands for every way in which the flop can come to hold 1 then.

Results of the final's model
----------------------------

These runs used 4 threads, except where noted. Counts of a failing run are those explored up to its error, and
with 4 threads they vary from run to run. The first two rows are the first version of the model, which wrote a
store to the L2 in its S3 cycle and replayed every partly covered load. The rows marked "before forward disable"
are the model without the bit, and the other rows named by make are the model as it stands.

====================================  =========  ===========  ========  =============================================
run                                   states     rules fired  time (s)  result
====================================  =========  ===========  ========  =============================================
first version, rules as first stated  1,636,464  8,724,900    34        failed: forwarded load returned a wrong value
first version, mark by line in S3     7,624,512  51,915,096   232       passed
as adopted, stores on both lines      8,728,859  59,614,039   264       passed
``pipeline_final``, before forward    3,001,834  21,713,665   92        passed
disable
``pipeline_final_unmarked``, before   1,033,538  5,516,220    23        failed: forwarded load returned a wrong value
forward disable
same, 1 thread (shortest trace)       2,083,247  13,651,063   215       failed: forwarded load returned a wrong value
``pipeline_final``                    3,048,513  28,266,490   157       passed
``pipeline_final_unmarked``           192,985    948,915      6         failed: forwarded load returned a wrong value
``pipeline_final_oldest``             3,370      10,338       0         failed: forwarded load returned a wrong value
``pipeline_final_select_early``       3,422      10,807       0         failed: forwarded load returned a wrong value
``pipeline_final_replay_ungated``     4,272      12,806       0         failed: load hit returned a wrong value
====================================  =========  ===========  ========  =============================================

With the bit the clock rule fires 30% more often for 1.6% more states, and the run takes 157 s against 92 s, inside
the five minutes that ``make model`` allows.

``make model`` runs ``pipeline_final`` with the base models, and ``make model-broken`` builds the four broken copies
by ``sed`` from the model and passes only when each reports its error. Both targets fail on a missing tool or a run
past five minutes.

The copy without the mark (the rule as first stated) fails on R20. The single-thread run gives the shortest trace.
Store A (value 1) to byte 0 of line 0 hits, enters the queue and is written to the L2, which performs it and holds
its credit. Another core then writes both bytes (value 3), and the L2 invalidates line 0. The lookup hits, the tag
write clears the way and the block acknowledges. Store B (value 2) to byte 1 is accepted in the cycle of the
acknowledge, and a load of the chunk in the cycle after it. In S2 the load finds A in the queue and B in S3, counts
as covered and returns 1 and 2. Byte 0 must be 3, because the L2 performed A before the other write, and that write
was acknowledged before the load was accepted. The 4-thread run finds a longer trace of the same kind, in which
line 0 was already absent because a miss on line 1 took its way, so the invalidation lookup missed and was
acknowledged at once. The case is ``murphi_forward_after_invalidation``. With the mark the load matches a marked
entry, replays until A is credited, and replays again on B until B is credited, since B alone covers one byte. It
then misses and returns 3 and 2 from the refill.

The copy that takes the oldest matching store fails in six cycles. Store A writes both bytes (value 1), store B
writes byte 0 (value 2) one cycle later, and a load follows B. In S2 the load finds A in the queue and B in S3 and
returns 1 for byte 0 instead of 2. The case is ``murphi_forward_youngest_store``.

The two copies of forward disable fail on the same short sequence, in six cycles after a first load that plays no
part. Store A writes byte 0 (value 1) and store B byte 1 (value 2) on consecutive cycles, both hit, and a load of
the chunk follows B. The load reads the arrays before either merge, so its array result is 0 and 0, and in S2 it
finds A in the queue and B in S3 and is covered.

* ``pipeline_final_select_early`` reads the bit for the byte select in S2, where the bit is 1, so the select takes
  the cache's bytes. In the load's S3 cycle the bit is 0, the load completes as forwarded and returns 0 and 0
  instead of 1 and 2. This is the gap that the design review entry R33 describes. The case is
  ``murphi_forward_disable_select_early``.
* ``pipeline_final_replay_ungated`` gates completion but not the replay causes. With the bit at 1 in the load's S3
  cycle, the load is not replayed although A and B are queued, completes as a hit and returns 0 and 0. This is the
  reader list of the design review entry R39. The case is ``murphi_forward_disable_replay``.

Both cases belong in the ECO revision's ``test=forward_disable``, with the write of the bit timed to the load's S2
and S3 cycles through the window of the interface description.

The specification still leaves two points open. Its design review entry R24 speaks of entries that leave "in its
own S2 or S3 cycle", while section Forwarding rules lets a partly covered load complete only when its entries have
left by its S3 cycle. The model follows the section (an entry credited in the S3 cycle still replays the load, as in
the base RTL). The earliest cycle in which a queued store may be written to the L2 is not stated, and decision 1
above depends on it.

Pipeline model of the derivative with 256-bit data SRAMs
--------------------------------------------------------

``murphi/pipeline_w256.m`` is the final's model, with forwarding and forward disable as they are, plus the data way
of the derivative. Each way holds one line as two words of two chunks: word 0 is chunks 0 and 1, word 1 is
chunks 2 and 3, the same as the row {set, chunk bit 1} of one macro. Every write to the data is a whole word. The
array arbitration is the merge write, then a complete beat pair, then an invalidation's tag write, then S1.

A lookup reads the word of its chunk in every way. In S2 each way takes the newest copy of that word, first from
the store hit in S3 to the same way and word, then from the merge being written to it, else from the array. It then
selects the chunk by chunk bit 0, merges a store's bytes into it and captures it. Each way has two capture
registers. The chunk register loads on every access and the other-chunk register on every store, squashed or not,
and neither keeps its data past the next access. The RTL holds the two as the halves of one register in word order, the half of the
chunk loading on every access and the other half on a store, which the model's two registers stand for. S3 reads the hit way's registers, and at the end of S3 a store
hit loads the merge register with the whole word (the merged chunk and the other chunk, put back in word order),
its way and its chunk. The merge write in the next array cycle writes that word.

Refill beats enter a buffer of ``FILL_DEPTH`` beats in chunk order. A pair is written once its odd beat is in the
buffer, so reads go on while an even beat waits alone. The first word clears the victim's tag and the second
writes the new tag and closes the miss, and a no-install pair writes nothing but still takes its array cycle. The
waiting load is answered from the word write that carries its chunk, down S2 and S3 as in the base. The L2 may
start the next refill as soon as it has sent the last beat of the previous one, so the beats of two refills can
share the buffer.

Every chunk of every line starts with a value of its own, so that a half written into the wrong word or line
shows. The model checks the following on top of what the final's model checks.

* Data: every merge write leaves in its word exactly what the L2 and the queued stores hold for it (or, until the
  acknowledge of an invalidation, the bytes that the other core's write replaced). A valid way must hold all four
  chunks of its line, and loads and refill answers are checked byte by byte as before.
* Refill buffer: a beat is never taken with ``FILL_DEPTH`` beats waiting and no pair leaving, and the buffer never
  holds beats of three refills.

The model runs in three sizes, which ``murphi/model.mk`` makes from the one file by ``sed``. The main run has one
byte per chunk and no invalidation. With one invalidation it had explored 6 million states at five minutes
without finishing, and with two bytes it did not finish in five minutes on two threads. The invalidation run with
two bytes did not finish in five minutes on three threads either (2.9 million states). The invalidation run adds the other core's write with one load, so the forwarding
marks and the no-install cases meet the word writes. The refill buffer run has three stores and three lines,
which is the smallest model in which two refills run back to back behind three merge writes.

=================================  ========  ============  ===========
parameter                          main      invalidation  refill
                                                           buffer
=================================  ========  ============  ===========
sets, ways, words per way          1, 2, 2   1, 2, 2       1, 2, 2
lines used by loads                2         2             3
lines used by stores               1         1             1
chunks of stores                   0 to 3    0 to 2        0
chunks of loads                    0 to 3    0, 2          0, 2
bytes per chunk                    1         1             1
miss entries                       2         2             2
store-queue entries, credits       2, 1      2, 1          3, 1
stores, loads, invalidations       2, 2, 0   2, 1, 1       3, 2, 0
refill buffer depth                5         5             5
=================================  ========  ============  ===========

Four decisions were needed to write the model:

1. The capture registers load for an access in S2 whether or not it is squashed, since their clock gates are
   enabled from S2 before the replay decision. The model drops the registers of the ways that missed, which S3
   never reads, but keeps the other-chunk registers while a merge write is pending.
2. A beat may be taken into the buffer in the cycle in which a pair leaves it, also with ``FILL_DEPTH`` beats
   waiting. The worst case of five beats is reached only in that way: the first pair of refill A is complete in
   cycle *t*, three merge writes take cycles *t* to *t* + 2, and beat 0 of refill B arrives in cycle *t* + 2.
3. Since the refill buffer holds five beats, the beats of refill A are all written before refill B's last beat
   comes in, so the buffer never holds three refills. The model keeps this as an assertion rather than a limit on
   the L2.
4. S2 takes the word as the arrays held it at the start of its cycle, which is what S1 read, because that read
   took the array cycle.

The model leaves out what the final's model leaves out, and also more than one set (the second word of a way
stands for another row of the macro, which the bypass compares by set and word together), the bytes of a chunk in
the main and refill buffer runs, more than one load in the invalidation run, stores to chunk 3 in the invalidation
run and to chunks other than 0 in the refill buffer run, and the throughput figures. With one byte per chunk a
store overwrites its whole chunk, so a merge onto a stale copy of the same chunk cannot show. That bypass is the
base's rule R1, which the base model checks with two bytes. The same-chunk half of the new bypass is therefore
checked only for its other chunk.

Results of the derivative's model
---------------------------------

These figures are from ``make model-pipeline_w256``, ``make model-pipeline_w256_invalidate`` and
``make model-pipeline_w256_fill`` on 4 threads. The times leave out the compile, about 10 s each.

============================  =========  ===========  ========  ======
run                           states     rules fired  time (s)  result
============================  =========  ===========  ========  ======
``pipeline_w256``             1,338,728  13,603,656   81        passed
``pipeline_w256_invalidate``  580,705    3,535,345    25        passed
``pipeline_w256_fill``        360,258    3,381,586    26        passed
============================  =========  ===========  ========  ======

``make model-broken`` also builds three broken copies, and each must fail with its error. The counts are those of
the 4-thread runs of ``make model-broken-NAME``, up to the error, and vary from run to run (an earlier run of the
last copy stopped after 2,821 states with 10 steps). The steps are the clock cycles and L2 steps of
the trace.

=====================================  ============================================  ========  =====  =====================================
broken copy                            checker report                                states    steps  case and run
=====================================  ============================================  ========  =====  =====================================
``pipeline_w256_fill_depth4``, refill  refill beat arrived at a full refill buffer   129,184   13     ``murphi_w256_refill_depth``,
buffer of four beats (R58)                                                                            ``test=refill_race``
``pipeline_w256_merge_other``, merge   merge write left a wrong value in its word    1,978     7      ``murphi_w256_merge_other_chunk``,
register without the other chunk (R57)                                                                ``test=store_chunk``
``pipeline_w256_same_chunk``, bypass   merge write left a wrong value in its word    1,206     8      ``murphi_w256_word_halves``,
from S3 for the same chunk only                                                                       ``test=store_chunk``
=====================================  ============================================  ========  =====  =====================================

The shortest traces come from the same copies built on one thread. The refill buffer of four beats fails in nine
cycles. Loads of lines N1 and N2 miss in cycles 3 and 4, stores to chunk 0 of line 0 are accepted in cycles 2, 3
and 4 and hit, and the L2 sends refill N1's beats in cycles 4 to 7 and N2's beat 0 in cycle 8. N1's first pair is
complete in cycle 6, but the three merge writes take cycles 6, 7 and 8, so in cycle 8 four beats wait, none leaves
and a fifth comes in. With five beats the pair is written in cycle 9 and the second in cycle 10.

The copy without the other chunk in the merge register writes, at the merge write, the other half from the way's
other-chunk register, which the next store has loaded by then. Its shortest trace is store A to chunk 0 and store
B to chunk 1 of the same word on consecutive cycles. A's merge write in cycle 4 puts chunk 0's new data into
chunk 1. B's merge write in cycle 5 puts chunk 1 right again, so that trace cannot be seen at the pins. The same
copy with stores limited to chunks 0 and 2 fails in the same cycle (9,578 states on one thread). There B writes
chunk 2, and A's merge write leaves chunk 3's data in chunk 1 for good, which is the case of the design review
entry R57 and the form of the directed case.

The copy that bypasses the store in S3 only to a store of the same chunk fails in six cycles. Store A writes chunk
0 and store B chunk 1 of the same word on the next cycle. In B's S2 cycle A is in S3, so B's other chunk comes
from the array without A's bytes, and B's merge write in cycle 5 takes A's bytes out of chunk 0 again.
