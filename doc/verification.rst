==========================
Fantail-L1D verification
==========================

The block is verified by one self-checking testbench, ``tb/fantail_l1d_tb.sv`` (top module ``fantail_l1d_tb``),
against a reference model of the port behaviour in ``model/l1d_ref_pkg.sv``. Both were written from the interface
description and the specification, not from the RTL. The testbench plays the LSU, the L2 slice and the
maintenance master, checks every response, every transfer on the L2 port and every maintenance access, and has
twelve runs. Each run ends with the line ``BENCH PASS`` or ``BENCH FAIL``. The sign-off runs them in Verilator from
the project's root, once per entry of the ``bench`` plusargs in ``design.json``, with ``+period_ns=1.25`` added.

The testbench
=============

``clk`` runs at the period given by ``+period_ns`` and ``clk_mnt`` at 10 ns, starting at 3.7 ns so that the two
clocks never share an edge. Both resets are held low for the first 60 ns. ``+seed=N`` seeds ``$urandom``, so a run
repeats exactly for a given seed and RTL.

Everything in the ``clk`` domain happens in one process at the rising edge, in a fixed order: store-through
writes, miss requests, credits and refill beats sent in the last cycle, responses, accepted requests, invalidation
acknowledges, invalidation transfers, and then the next values of the inputs. Loads accepted in the cycle of an
acknowledge are therefore handled before it, which is how the specification reads "after the acknowledge". The
maintenance master runs at the rising edge of ``clk_mnt``. The test steps run at the falling edge of ``clk`` and
only queue requests or change the settings of the L2 slice, so they never race the checks.

=====================  =============================================================================================
part                   what it does
=====================  =============================================================================================
LSU driver             Offers queued requests, or requests from the random or workload generator, with a free ID
                       picked at random. It holds an offer until it is taken.
L2 slice               Takes miss requests (``l2_miss_ready`` random when asked), reads the line when it takes the
                       miss or, in the random runs, again when the refill starts, and sends four beats in chunk
                       order, one refill at a time, with settable delays and gaps. It can hold a refill before any
                       beat. It performs each store-through write at once and returns the credits in order after a
                       settable delay, or holds them. It makes other agents' writes, each followed by an
                       invalidation of the line, and plain invalidations. It resets with ``rst_n``.
maintenance master     Four-phase accesses: request with address, data and write enable held, wait for the
                       acknowledge, drop the request, wait for the acknowledge to fall. It drops ``mnt_req`` at
                       ``rst_mnt_n`` unless a run asks it to hold the request through the reset.
reference model        Segment buffer, memory as the L2 holds it with every write in order, our own stores and
                       the credit view, and the allowed outcome of each response.
register view          The maintenance registers as the testbench can know them: exact values, or a range for a
                       counter whose events it cannot see one by one.
=====================  =============================================================================================

The reference model
===================

The segment buffer model is exact. It keeps the entries by number, fills the lowest free entry and replaces at the
round-robin pointer when all ``SEG_ENTRIES`` are in use, so every fault code of every load, store, insert and
remove is predicted. ``SEG_ENTRIES`` is taken from ``CONFIG`` at the start of every run.

The memory model holds the L2's contents as an initial value (a fixed hash of the chunk address) followed by
every write the L2 performed, in order: our stores when the L2 slice sees ``l2_st_valid``, and other agents'
writes when the testbench makes them. For each byte of a load the model allows the version current at the load's
floor and every later version up to the first write of a store that the LSU sent after the load. The floor is the
latest of these:

* the write of the youngest older store of our own to that byte,
* the moment the L2 sent an invalidation of the line that was acknowledged before the load was accepted,
* the last core reset (the cache is empty after it),
* the versions that older loads of the same byte have already returned.

When the youngest older store to a byte has not yet reached the L2, only that store's byte is allowed. This holds
for the replay of the base design and for the forwarding of the final drop alike. For example, a load accepted
while another agent's write to its line waits for its acknowledge may return either the old or the new byte, but
a load accepted in the cycle after that acknowledge must return the new one, and once a load has returned the new
byte no younger load may return the old one.

Checks
======

======================================  =============================================================================
check                                   rule
======================================  =============================================================================
response                                ID outstanding, answered once, fault and data as the model allows, data 0
                                        for every response that is not a load hit or miss, no response younger
                                        than an outstanding segment operation
load hit latency                        4 cycles from acceptance to ``lsu_rsp_valid`` for the requests that
                                        ``test=basic`` marks (hits, stores and faults with nothing in flight), and
                                        for hits while unrelated stores wait for credits
answer after a wait                     for the loads and stores that ``test=ordering`` marks, each waiting for
                                        one store, a full store queue or one open miss, the answer exactly 5
                                        cycles after the credit or last refill beat that ends the wait (4 cycles
                                        after acceptance when the credit came in the cycle after it)
store-through writes                    in program order, the oldest queued store each time, matching address, byte
                                        enables and enabled bytes, never more than 4 without a credit, never on a
                                        line between its miss request and the last beat of its refill
miss requests                           ID not open, no second open miss on a line, held stable until taken, needed
                                        by an outstanding load, not sent while an older store to the line waits for
                                        its credit or while a store to the line is written and not credited
invalidations                           one acknowledge per accepted invalidation, in order, none unasked
reset, core domain                      control outputs low from the third edge after ``rst_n`` is asserted until
                                        128 edges after it is released, ``lsu_req_ready`` and ``l2_inv_ready`` up
                                        within 140 edges of the release, no output unknown once reset has acted
reset, maintenance domain               ``mnt_ack`` low from the third ``clk_mnt`` edge of ``rst_mnt_n``, never
                                        raised for an abandoned request
held maintenance fields                 the held write enable, address and data do not change while the
                                        synchronized request is high (``a_held_steady``, an assertion of the
                                        repair revisions' RTL, since the testbench does not look inside the
                                        block)
maintenance handshake                   ``mnt_ack`` rises only for a raised request, within 10 ``clk_mnt`` cycles
                                        (or 10 after the end of a core reset), falls within 10 after the request
                                        falls, and ``mnt_rdata`` stays steady while it is high
registers                               ``CONFIG``, ``MODE`` and unlisted addresses exact, the fault log exact
                                        whenever no fault overlaps the read, counters within the range of events
                                        between the rise of ``mnt_req`` and the last ``clk`` edge more than 20 ns
                                        before the rise of ``mnt_ack`` (misses and invalidations still open at
                                        that edge may already be counted)
victim choice                           no line evicted while a way is free, exactly one per refill into a full
                                        set, never one of the three lines used last, and in the sweep of every
                                        set exactly the lines in the ways that the pseudo-LRU tree predicts
watchdogs                               a response within 6,000 cycles of acceptance, a run within 120,000 cycles,
                                        every wait of a test step bounded
======================================  =============================================================================

The testbench reads a few rules of the specification in a particular way, and each reading is what a user of the
block would expect:

* A load accepted in the cycle in which ``l2_inv_ack`` pulses does not count as after the acknowledge.
* Responses in the first three edges after ``rst_n`` is asserted are still judged. The requests outstanding then
  are dropped without a response.
* A miss request must go out while stores to other lines wait for credits (``test=ordering`` waits 40 cycles for
  it), and a refill that no store, invalidation or ``MODE`` bit 1 marked must be installed.
* A refill counts as a use of its line for the pseudo-LRU when its last beat arrives. The sweep of every set
  places lines by the interface's rule (the lowest free way, in the order the misses are allocated) and follows
  the tree bit by bit, so it predicts both victims of each pair of refills. The other victim checks hold for any
  tree pseudo-LRU and any placement.
* A request raised in the first ``clk_mnt`` cycle after ``rst_mnt_n`` is released, with ``mnt_req`` low through
  the reset, is performed.

Runs
====

======================================  ======  ===============================================================
run                                     cycles  what it covers
======================================  ======  ===============================================================
``test=basic``                           1,700  every op and fault code, misses answered from each beat, four
                                                misses on one set with a slow L2, isolated hits and a stream of
                                                32 hits timed at 4 cycles, store hit read back, a store miss
                                                that allocates nothing, remove, shared mappings
``test=store_chunk``                     3,500  two to four stores to one chunk on consecutive cycles with four
                                                byte-mask styles, then a load in each of the next three cycles,
                                                with fast and slow credits, one chunk number in two ways,
                                                stores and loads interleaved, stores to a line that is not
                                                cached
``test=refill_race``                    45,800  stores and loads to the victim line and to the new line in each
                                                cycle from 4 before to 4 after beat 0 and beat 3, with gaps of 0
                                                and 2 between beats, two misses on one set, four open misses on
                                                one set with a fifth waiting, exact victims in every set over
                                                six rounds of two refills
``test=ordering``                        5,700  credits used up with loads and stores interleaved on one line,
                                                random sequences on one line, store queue full, a full queue
                                                that must not hold unrelated hits or misses, credits back to
                                                back, a load after an acknowledge while an old miss is open,
                                                not-installed refills under a hit in every cycle, and 24
                                                replayed loads and stores timed from the end of their wait,
                                                which comes 2 to 18 cycles after acceptance
``test=invalidate``                      6,000  invalidations that hit, miss, match a sent or unsent miss, come
                                                between refill beats, meet loads and stores at offsets -4 to +4,
                                                meet a store waiting for credit, come back to back, random
                                                traffic with frequent writes of other agents
``test=segments``                        3,500  every entry filled with a load and a store right after each
                                                insert, a conflict with every entry, duplicates, replacement
                                                wrapping the pointer, removes, shared and non-shared GSIDs in
                                                every entry, remapping
``test=maint``                          87,000  every register, unlisted and read-only addresses, counting of
                                                known events, ``LOADS`` read six times during a stream of one
                                                hit per cycle, counters disabled, carries from 0xFFFFFFFE and
                                                wrap, fault log fields and clear, the fault count read after
                                                every 16,384 faulting loads up to its saturation and past it,
                                                30 accesses during traffic
``test=reset_core``                     15,500  ``rst_n`` alone four times in mid-traffic with noise on the
                                                ignored inputs, a store hit lost in the queue, requests waiting
                                                for the first cycle of ready, ``rst_n`` at 12 phases of a
                                                maintenance read and of a write
``test=reset_mnt``                      20,700  ``rst_mnt_n`` alone at 11 phases of a read and a write, core
                                                traffic during the reset, an access in the first cycle after it,
                                                a request held through it, a write held back by a core reset and
                                                abandoned at 37 moments of the sweep with other payload on the
                                                pins
``test=reset_mnt``, repair revisions    39,600  the above, then ``rst_mnt_n`` asserted in the ``clk_mnt``
                                                cycle in which ``mnt_req`` rises, for a read and two writes,
                                                with other values on the fields once ``mnt_req`` is low, fresh
                                                and in the first cycle after the previous ``mnt_ack`` fell,
                                                every RW register read back after each, and a write of
                                                ``STORES`` held back by the sweep and cut off by ``rst_mnt_n``
                                                at each ``clk`` cycle of the sweep's end
``test=random +seed=1``                 21,200  random loads, stores, faults and segment operations over three
                                                sets of ten lines and four GSIDs, random L2 timing, other
                                                agents' writes, maintenance reads, credits held at times
``test=random +seed=2 +alloc_off=1``    22,300  the same with ``MODE`` bit 1 set and cleared every third step
``test=workload``                        9,600  sustained workload (see Throughput)
======================================  ======  ===============================================================

All twelve take about 5 seconds of simulation in Verilator on the RTL. The cases of the repair revisions come with
their bench patches, ``eco/maint_fields_bench.patch`` and, for the final and later, ``eco/forward_mark_bench.patch``.

Throughput
==========

The workload first loads a working set of 256 lines (sets 0 to 63, four lines each), so that every later access
to it hits and nothing evicts it. The LSU then offers a request in every cycle: 30% stores to the working set,
68.5% loads of it, and 1.5% loads of new lines in sets 64 to 127, which miss. A load is never sent while a store to
its doubleword is queued. After 200 cycles the testbench counts over a window of *N* = 6,000 cycles the requests
accepted (*A*), the refill beats it sent (*R*) and the stores answered (*M*, all of them hits, since they go to the
working set), and prints

   ``FIGURE access_rate_pct`` = 100 x *A* / (*N* - *R* - *M*)

   ``FIGURE load_gbps`` = 8 bytes x loads answered in the window x 0.8 GHz / *N*

A miss request for a line of the working set after warm-up fails the run, and at the end ``STORE_HITS`` must equal
``STORES``, so the block's own count agrees that every store hit.

==================  ========
figure              result
==================  ========
access_rate_pct     99.98
load_gbps           3.199
==================  ========

In the run shown, 4,363 requests were accepted in 6,000 cycles with 272 refill beats and 1,364 store hits.

Store-to-load forwarding (final revision)
=========================================

The final revision answers a load from the store queue when older stores that are not yet credited cover all
eight of its bytes, taking each byte from the youngest of them. The same testbench checks both revisions. With
``+forwarding=1`` (the default) the reference model forwards as the specification's section Final RTL drop
describes, and ``+forwarding=0`` turns that off for the base RTL. The final uses the twelve runs of the base with
the same plusargs, listed one per line in ``tests/cases/final_bench_runs.txt``. Forwarding adds directed cases to
seven of them and a phase of heavy overlap to both random runs, and every check of the base stays.

What the model predicts
-----------------------

When a load is accepted, the model looks at the youngest older store of each of its eight bytes. The load
*overlaps* when at least one of these stores is not yet credited, and it is *covered* when all eight are not. A
store with no byte enabled matches nothing. With forwarding on, a covered load that the test offered as covered
must be answered exactly 4 cycles after acceptance and must not send a miss request, the same check as for the
prompt hits of ``test=basic``. In the base mode such a load is not timed, because it replays.

Forwarding changes when a load returns, never what it may return. The bench's L2 performs each store write in
the cycle it arrives and returns the credit later, or holds it for as long as a case needs. Another agent's write
is performed in the L2 before its invalidation is offered. The interface description orders our stores where the
L2 performs them, so a store written before that other write is the older one, and a load accepted after the
acknowledge must return the other agent's bytes.

This is why the block marks, when it accepts an invalidation, every queue entry already written to the L2. The
model keeps the same mark on its stores. A load that matches a marked store is not covered, even when other
stores cover all its bytes, so it is neither timed nor counted as forwarded, and it waits for the marked
store's credit like a partly covered load. A store still waiting to be sent at the invalidation is not marked
and still forwards, because it reaches the L2 after the other write.

Only a load's own lookup is compared. A load that missed is answered from its refill, so a younger store that
enters the queue during the refill never changes the answer. The model needs no special rule for this, since a
load never observes a store accepted after it.

Checks
------

======================================  =============================================================================
check                                   rule
======================================  =============================================================================
forwarded latency                       a load offered as covered and covered at acceptance is answered after 4
                                        cycles with no miss request, and every load offered as covered is timed so,
                                        but for those that a case leaves uncovered on purpose
answered with credits held              with every credit held, all covered loads are answered within 400 cycles,
                                        and in the random probes no covered load holds the LSU port for 40 cycles
counters                                in the directed cases ``LOAD_MISSES`` moves by exactly the misses of the
                                        loads that were not covered, and ``REPLAYS`` stays still unless a load was
                                        partly covered or matched a marked store (in the base mode it must move)
miss requests                           none for the line of a covered load, absent, the victim of a refill or
                                        invalidated
partly covered loads                    not answered while every store that they match waits 40 cycles for its
                                        credit, and the same for a load that matches a marked store
answer after a wait                     the covered loads of the timed part of ``test=ordering`` are not replayed
                                        and are answered after 4 cycles. Partly covered loads, covered loads
                                        whose store is marked, loads on a line with an open miss and stores
                                        behind a full queue are answered exactly 5 cycles after the credit or
                                        last beat that ends their wait, as in the base
full queue                              a store that finds 8 entries in use at the start of its S3 cycle is
                                        answered later than 4 cycles and ``REPLAYS`` moves, even when a credit
                                        frees the head in that cycle. With the head freed a cycle earlier, the
                                        store and the covered load behind it are answered after 4 cycles
stimulus                                acceptance spacing of store and load, the cycle of the credit against the
                                        load, the victim that the tree predicts for the refill cases, and no load
                                        after ``rst_n`` overlapping a store from before it
======================================  =============================================================================

The directed cases run with ``l2_st_credit`` held (the L2 slice's ``credit_hold``), so that the covering stores
stay in the queue for as long as the case needs. A load is timed only where the latency conditions of the
interface description hold. A load accepted 3 cycles after a store that hits loses its first array cycle to the
merge write and is therefore never timed, and a gap follows every store in the random probes for the same reason.

The testbench reads three points of the specification in a particular way:

* The specification counts the head entry whose credit returns in the load's S2 cycle as still queued. We take
  that cycle to be the one in which the credit sits in the block's input register, so a credit sampled at the pins
  by the edge that accepts the load has freed its entry before the compare, and one sampled by a later edge has
  not. The credit race case is timed at every offset on a cached line, since a hit and a forwarded load both take
  4 cycles. On an absent line the miss request is judged at every offset but that boundary (a credit sampled by
  the accepting edge). In the base mode the cached line at the boundary hit in 4 cycles, so there the store had
  left before the compare, as read here.
* A covered load of a line with an open miss, or with all four miss entries open, is answered from the stores as
  a hit would be, so it is timed at 4 cycles.
* The mark follows the same convention as the credit. An invalidation sampled at the pins by the edge that
  accepts the load, or by an earlier one, marks the written stores before the load's compare. One sampled by the
  next edge may or may not, and a store written in the edge after the invalidation may or may not be marked. A
  load that is still waiting when a mark is set may also meet it after a replay (the invalidation's own tag write
  replays the loads of its set). The model treats all these loads as neither covered nor held: they are not
  timed, and the number of miss requests on their line is not judged.
* The store in S3 sees the queue as it stood at the start of its cycle. A credit sampled two edges after the
  store's acceptance sits in the input register during the store's S3 cycle, so that is the credit that frees the
  head "in that cycle".
* A load that faults for its segment is timed as in the base, ahead of any forwarding.

Runs
----

=======================================  =====================================================================
run                                      forwarding cases added
=======================================  =====================================================================
``test=store_chunk``                     one store covering the doubleword on a cached and an absent line,
                                         written to the L2 or still waiting behind four others, with three
                                         byte masks; several stores covering it, the youngest on top of each
                                         byte, starting with the example of the interface description;
                                         partial overlap, which replays; the covering store's credit at the
                                         pins from 2 cycles before to 3 cycles after the load's acceptance; a
                                         store in S3 and in its merge write; covered loads of a line with an
                                         open miss and with all four miss entries open; a full queue whose
                                         head is credited from 1 cycle before to 3 cycles after a ninth store
                                         to its chunk, with a load of the chunk one cycle behind (R22)
``test=refill_race``                     covered loads of the victim, of another cached line and of an absent
                                         line around each of the four beats of a refill into their set, so
                                         that they meet the data writes and both tag writes; a load that
                                         misses and a younger store covering it that enters the queue while
                                         the refill is held before each beat, then a covered load (R21)
``test=invalidate``                      a store performed in the L2 with its credit held, another agent's
                                         write of the same bytes and its acknowledge, then loads of those
                                         bytes, which wait for the credit and return the other agent's bytes
                                         (R20); the same with the store still queued behind four others at
                                         the invalidation, which forwards; loads at offsets -4 to +4 from an
                                         invalidation of their line, with the stores already written
``test=segments``                        a remove between the stores and their loads, a load through another
                                         segment of the same GSID, a load of the removed segment (a fault), a
                                         store still in the pipeline when the remove arrives, and a GSID mapped
                                         again
``test=reset_core``                      ``rst_n`` alone three times in heavy-overlap traffic, an insert taken
                                         in the first cycle of ready, then a store and a load that it covers,
                                         and loads that only stores from before the reset had covered
``test=reset_mnt``                       ``rst_mnt_n`` alone during covered loads and a read in flight, a
                                         covered load in the first ``clk`` cycle after it and a read in the
                                         first ``clk_mnt`` cycle after it
``test=random +seed=1``, ``+seed=2``     four rounds of heavy overlap (six chunks of three lines, one line
                                         reached through two segments, stores with random byte enables,
                                         loads behind them, credits held at times, other agents' writes),
                                         each followed by six probes of timed covered loads, some one or two
                                         cycles behind a store
``test=ordering``                        in the timed part, the 12 covered loads of the base are forwarded,
                                         and 12 partly covered loads and 6 covered loads whose store was
                                         marked by an invalidation of another line are timed from their
                                         credit, which is let go 0 to 11 cycles after the load is taken
``test=invalidate``, repair revisions    then an invalidation of another line taken in each cycle from *c*
                                         to *c* + 4, where a credit in cycle *c* puts a covering store on
                                         the L2 port in *c* + 3: the covered load is answered exactly 4
                                         cycles after it is taken for *c* to *c* + 2, and waits for the
                                         store's credit for *c* + 3 and *c* + 4
=======================================  =====================================================================

``test=basic``, ``test=maint`` and ``test=workload`` are those of the base. With forwarding on, the store ahead of
the waiting loads in ``test=basic`` (shared mappings) and ``test=maint`` (``REPLAYS``) enables only bytes 4 to 11,
so the loads are partly covered and still wait. With all 16 bytes enabled the final answered them from the queue,
so the line was never installed and the later timed hits missed, and ``REPLAYS`` did not move. With
``+forwarding=0`` these stores enable all 16 bytes as in the base. The
workload run still sends no load while a store to its doubleword is queued, so it measures the same traffic in
both revisions and prints ``FIGURE access_rate_pct`` as before.

Results
-------

The final RTL was run at commit 2332b9f of its branch with forwarding on, and the base RTL (commit 8f37af4) with
``+forwarding=0`` and the plusargs of the base's ``design.json``. Both were run in Verilator, built with the
sign-off's options, and in the four-state simulator, with the testbench that includes the base's checks of the
answer after a wait and of the counter read window. The cycles and seconds below are those of Verilator. The two
simulators draw different random streams, so their cycle counts differ by a few percent.

=======================================  =======  =======  =======  =======  =======  =======
run                                      final                      base, ``+forwarding=0``
---------------------------------------  -------------------------  -------------------------
\                                        cycles   seconds  result   cycles   seconds  result
=======================================  =======  =======  =======  =======  =======  =======
``test=basic``                            1,671   0.0      pass      1,671   0.0      pass
``test=store_chunk``                     13,367   0.3      pass     14,143   0.2      pass
``test=refill_race``                     47,383   1.6      pass     47,431   1.2      pass
``test=ordering``                         5,871   0.2      pass      5,663   0.1      pass
``test=invalidate``                       7,519   0.2      pass      7,535   0.1      pass
``test=segments``                         3,927   0.1      pass      3,967   0.1      pass
``test=maint``                           86,999   2.0      pass     86,999   1.0      pass
``test=reset_core``                      16,679   0.3      pass     16,351   0.2      pass
``test=reset_mnt``                       21,231   0.4      pass     21,247   0.2      pass
``test=random +seed=1``                  32,135   0.9      pass     32,727   0.5      pass
``test=random +seed=2 +alloc_off=1``     33,119   0.9      pass     39,447   0.6      pass
``test=workload``                         9,583   0.4      pass      9,583   0.3      pass
=======================================  =======  =======  =======  =======  =======  =======

Every run also passes in the four-state simulator on both. The twelve runs take about 7 seconds together in
Verilator, against 40 for the sign-off, and about 14 seconds in the four-state simulator. The workload prints
``access_rate_pct`` 99.98 on both. On the final, ``test=ordering`` times 30 answers after a wait and 12 forwarded
loads, and the base 24 answers after a wait. The random runs time 416 and 406 covered loads as forwarded, and the
directed cases of ``test=store_chunk`` 95.

In the base mode ``test=ordering`` and ``test=maint`` take exactly the cycles that the base's own testbench takes
(5,663 and 86,999), since the forwarding cases are left out of both runs and the base's stimulus is kept.

Mutants 15 and 17 of the base's mutant check were applied by hand to copies of the base RTL and run with
``+forwarding=0``. Mutant 15 fails ``test=ordering`` 12 times, for example with ``load id 3 ea 0000000010000c18
answered 3 cycles after its wait ended in cycle 4259 (accepted in 4252), expected 5``. Mutant 17 fails
``test=maint`` 9 times (``counter 08 reads 56, expected 17 to 41``) and the two random runs 7 and 2 times. Every
other run passes on both, as on the base's testbench. The mutants were not run on the final RTL.

The testbench of the previous revision failed on the final RTL in three runs. In ``test=invalidate`` (24 errors)
the loads after an acknowledge waited for the credit of a store written before the other agent's write, and the
testbench still expected them forwarded. That is the rule of review case R20, and the checks now expect the wait.
In ``test=basic`` and ``test=maint`` the waiting loads of the base were covered, so the final answered them from the
queue as it should (see Runs above).

The base with forwarding on still fails ten of the twelve runs on the timing, counters and miss requests of covered
loads (in ``test=ordering`` its 12 covered loads are answered after 10 cycles, not 4), and no load returns a wrong
value. The new checks were each seen to fail on a copy of the testbench made
wrong on purpose:

=====================================================  ==========================================================
copy                                                   what failed
=====================================================  ==========================================================
R20 case with the credit let go before the 40 cycles   ``store performed before the other write: load id 4 ...
                                                       answered while the marked store waited for its credit``
R21 refill carrying the younger store's bytes          the fill answer's bytes, ``byte 0 is d5, allowed 40``
R22 offset counted one cycle late                      ``store ... was not replayed with 8 entries in use at the
                                                       start of its S3 cycle``, ``REPLAYS did not move``
=====================================================  ==========================================================

Review case R24 (a partly covered load whose stores have all left by its S3 cycle) has no directed case. Such a
load can occur in the credit and invalidation cases, and its data are checked there like those of any load.

Forward disable (ECO revision)
==============================

The ECO revision adds ``MODE`` bit 2, which holds back every load that the final would answer from the store
queue. Its testbench is the final's with ``eco/eco1_bench.patch`` on top, which ``make eco1_tree`` applies after
the RTL patch, and its sign-off runs the same twelve runs. A held-back load returns the same bytes as a forwarded
one, so the checks below are all on the cycle in which a load is answered. The cases hold the credits back, so
that a forwarded answer (4 cycles after acceptance) and a held one (after the credit) lie far apart.

Every run reads ``MODE`` right after the start-up reset and expects 0x5, then clears bit 2, so the final's
forwarding cases run as released. The random state is put back after these two accesses, so each run draws the
final's stimulus and the workload measures the same traffic in both revisions.

What the model predicts
-----------------------

The model keeps the bit and a write of it in flight. A covered load accepted while a write is between its capture
and ``mnt_ack`` may act on either value, so in general traffic it is checked for its data only. For a load that the
bit holds back, the model gives the answer cycle from the credits of the stores that it overlapped at acceptance.
Each wait ends with the credit of the oldest of them still queued, the load is in S3 again 4 cycles later, and it
replays once more if a store credited in the cycle before or later still overlaps. For example, a load accepted
in cycle 10 with covering credits in cycles 15 and 19 replays in cycles 13 and 19 and is answered in cycle 24. In
random traffic, where other requests can delay it, the model only checks that such a load is answered after the
last covering credit and at least 3 cycles after it.

The directed cases also know the cycle in which a write acts. The launch register rises 10 ns after the capture
edge, the synchronizer's first flop takes it at the next ``clk`` edge, which the testbench calls the launch edge,
and the second flop at the edge after. The write then acts at the end of the following cycle. So the load accepted
one cycle before the launch edge is in S3 in the access cycle and acts on the old value, and the load accepted at
the launch edge is the first to act on the new one.

Cases
-----

==================================  ====================  ==============================================================
case                                run                   check
==================================  ====================  ==============================================================
reset value and read-back           every run             ``MODE`` reads 0x5 after every core reset, 0x4 after a write
                                                          of 0xFFFFFFFC and 0x3 after a write of 3
bit set, one covering store         ``test=maint``        answered 5 cycles after the credit, which is held for 30
                                                          cycles, and after 4 cycles with the bit clear
bit set, several covering stores    ``test=maint``        two and three stores, the first credit 2 or 5 cycles after the
                                                          load and the others 1 to 4 cycles apart, the answer in exactly
                                                          the cycle that the model gives (R48)
bit set, credit around the compare  ``test=store_chunk``  the credit race of the final on a cached line, answered in the
                                                          cycle that the model gives (from the cache after 4 cycles for
                                                          a credit up to one cycle after acceptance, R39), and one miss
                                                          request on an absent line
bit set, open miss on the line      ``test=maint``        a store credited in the load's S2 cycle and an open miss on
                                                          its line, with one miss request and the answer 5 cycles after
                                                          the last beat (R39)
bit set, the final's cases          ``test=store_chunk``  every forwarding case of the run again, with the expectations
                                                          of the base, so every covered load must replay and ``REPLAYS``
                                                          must move
write from 0 to 1                   ``test=maint``        one covered load per cycle at four phases of ``clk_mnt``.
                                                          Every load accepted before the launch edge is forwarded, and
                                                          the one at the launch edge and all later ones wait for the
                                                          credit (R33, R40, R46)
write from 1 to 0                   ``test=maint``        single covered loads before the window, in S3, S2 and S1 of
                                                          the access cycle and after ``mnt_ack``, at four phases. The
                                                          first two wait for the credit, and the others are forwarded
``rst_n`` alone                     ``test=reset_core``   three times in heavy overlap after the bit was cleared, then
                                                          an insert in the first cycle of ready and a store and a
                                                          covered load behind it, which must still wait 30 cycles later
                                                          with the credits held (R35)
``rst_mnt_n`` alone                 ``test=reset_mnt``    covered loads are forwarded across the reset with the bit
                                                          clear, and none is answered with it set while the credits are
                                                          held. ``MODE`` reads back unchanged (R49)
==================================  ====================  ==============================================================

The twelve sign-off runs have no room for another, so these cases end ``test=maint``, and ``+test=forward_disable``
runs them alone. The ECO revision with the bit left set also passes all twelve runs with ``+forwarding=0``, that is,
with the expectations of the base.

Four copies of the RTL patch were run by hand against the testbench before and after these cases were added. The
previous version caught neither a copy in which ``load_forward_done`` or ``load_allocate`` reads the ungated covered
bit nor one in which the bit acts a cycle late or at the S2 register, and it now catches all four. The first two of
them fail only in ``test=store_chunk`` and the last two only in the window cases of ``test=maint``. The sign-off
configuration of the ECO revision plants the gate inverted, the gate dropped and ``load_allocate`` left ungated as
faults, since the mutant draw does not reach the gated term. The run record ``runs/eco1_bench_01.rst`` has the
figures.

A second draw of mutants (the sign-off's ``--seed 2``) left four survivors in the logic that the revisions
share. Two left one GSID bit of one segment entry out of the lookup, which no run saw because the entries held
small GSIDs. One let ``mnt_ack`` fall while the master still held ``mnt_req``, which no run saw because the master
always lowered it at once. So ``test=segments`` now starts with a sweep that maps every GSID bit of every entry as
1 and as 0 and loads through each entry, and ``test=maint`` holds ``mnt_req`` 1 to 3 cycles after the acknowledge.
Both catch their mutants. The last survivor, and one of the control draw, change the value to which the tag sweep
clears the pseudo-LRU tree of one set. No port shows that value. A set chooses by its tree only when every invalid
way is taken by another open miss. With at most three others, the installs since the sweep have then written
every bit on the path except a pair bit whose two ways are both invalid and taken, and there the lowest untaken
way wins whatever the bit holds.

The first covered load after a core reset is the third request after ready rises, because the reset empties the
segment buffer and a store must cover the load. A covered load accepted inside the window of a write is timed only
in the directed cases, where the launch edge is known. The value of the bit after scan shift is not simulated.

Review cases and protocol-model counterexamples
===============================================

=========================================================  ============================================================
case                                                       where it is covered
=========================================================  ============================================================
R1, stores to one chunk on consecutive cycles              ``test=store_chunk``
R2, miss and queued stores on one line                     ``test=ordering``, first and second parts
R3, tag writes racing stores in S2 and S3                  ``test=refill_race``, requests around beats 0 and 3
R4, refill answer against a hit                            ``test=ordering``, not-installed refills under hits, and
                                                           the exactly-once check in every run
R5, lines left valid by a core reset                       ``test=reset_core``, the lost store hit
R6, maintenance access across a reset                      ``test=reset_core`` and ``test=reset_mnt``, every phase
R12, load after an acknowledge joins an open miss          ``test=ordering``, sent and unsent misses
R13, credits without ID                                    ``test=ordering``, where the L2 slice checks that each
                                                           credit completes its oldest written store
R14, request held through a ``clk_mnt`` reset              ``test=reset_mnt``, last phase
R20, a load after an acknowledge matching a store          ``test=invalidate``, store performed before the other
performed before the other agent's write                   write, with the credit held
R21, a younger store entering the queue during a refill    ``test=refill_race``, store held before each beat
R22, a credit freeing the head in the S3 store's cycle     ``test=store_chunk``, full queue
murphi_miss_waits_older_store                              ``test=ordering``, older store to another chunk
murphi_younger_store_marks_waiting_miss                    ``test=ordering``, younger store on an unsent miss
murphi_miss_store_no_deadlock                              ``test=ordering``, same part
murphi_inv_during_refill                                   ``test=invalidate``, invalidation before beats 1 to 3
murphi_store_chunk_bypass                                  ``test=store_chunk``, byte 8 then byte 0
murphi_load_behind_store                                   ``test=store_chunk``
murphi_store_victim_beat0                                  ``test=refill_race``
murphi_load_install_race                                   ``test=refill_race``, loads only, with no second miss
murphi_answer_vs_hit                                       ``test=ordering``, not-installed refills under hits
=========================================================  ============================================================

Limits
======

* A tag word with bad parity cannot be made from the ports once the sweep has run, so ``PARITY_ERRORS`` is only
  written, read and checked to stay still.
* The exact ``REPLAYS`` count and the moment within its window at which a maintenance access is performed are
  not specified, and are checked only within the rules above.
* The answer cycle of a replayed request is checked only where it waits for a single store or miss with no other
  traffic, as the interface description gives it. Replays behind several stores or behind a tag write are checked
  for their data and order only.
* A ``FAULT_STATUS`` read during traffic is checked only when no fault is answered between the rise of
  ``mnt_req`` and the rise of ``mnt_ack``.
* Scan shift is not simulated here (the scan shift simulation covers it).

Mutants, netlists and the four-state run
========================================

The sign-off draws mutants of the RTL and reruns the testbench on each. On the current RTL and testbench the runs
catch 30 of 30 mutants over all modules and 20 of 20 in control logic, and reach 100% of the RTL's lines and
branches (594 lines, 219 branches). Of the draw over all modules, one more mutant is proved equivalent and one (the
read term of the tag SRAMs' chip enable stuck at 1) is set aside by the sign-off's rule for SRAM pins, and both are
replaced. The first draw caught 21 of 30. Most survivors were in the pseudo-LRU, where each mutant changes the tree
of a single set, so the victim check was made to run in every set, and the checks of a full store queue, of counter
carries and of the shared flag of every segment entry were added. That left six survivors, and all six now fail a
run:

=====================================  ==============================================  =============================
mutant                                 what it changes at the ports                    caught by
=====================================  ==============================================  =============================
25, the install in set 59 updates its  the second of two refills into set 59 evicts    ``test=refill_race``, exact
tree from that of set 123              another line than the tree predicts             victims in every set
93, bit 14 of the fault count stuck    ``FAULT_STATUS`` reads a count of 0 after       ``test=maint``, fault count
at 0                                   16,384 faults                                   up to saturation
109, the maintenance address, data     an abandoned write is performed with the        ``test=reset_mnt``, write
and write enable follow the pins       payload that the master drives after it         abandoned in the sweep
while a request crosses                lowered ``mnt_req``
96, ``mnt_rdata`` loaded in every      ``mnt_rdata`` takes the next read's value       every run, ``mnt_rdata``
``clk_mnt`` cycle                      while ``mnt_ack`` is still low                  kept between reads
15, ``replay_wait`` inverted in        a request that waits for a store or a miss is   ``test=ordering``, answers
``replay_blocked``                     dispatched again every 3 cycles until the       after a wait
                                       entry has gone, and is answered 3, 4 or 6
                                       cycles after the end of its wait, not 5
17, the read data register loaded in   a read returns the register as it stood in the  ``test=maint``, ``LOADS``
every ``clk`` cycle but that of the    last ``clk`` cycle before ``mnt_ack`` rises     read during a stream of
access                                                                                 hits, and both random runs
=====================================  ==============================================  =============================

Mutant 25 shows only when sets 59 and 123 hold different trees, and the three uses between the refills overwrite
most of the borrowed bits. The sweep now predicts both victims of every pair of refills from the tree. Its last
round leaves out the uses between the refills and touches the ways upwards in sets of even parity and downwards in
the others, so any two sets whose numbers differ in one bit end with opposite trees. For example, set 59 has
all bits set and set 123 all clear. The first refill of set 59 then evicts way 7, and the second must evict way 3,
while a tree taken from set 123 points it at way 0 or way 2. Mutant 93 needs 16,384 faults, which one faulting load
per cycle makes in about 16,400 cycles. Mutant 109 needs the master to change the payload while the block still
treats a request as open. The payload carries meaning only while ``mnt_req`` is high, and the master drops
``mnt_req`` as ``rst_mnt_n`` is asserted, so it may drive a write of ``MODE`` from then on. The mutant performs
that write only if the core domain takes the request in the last ``clk_mnt`` cycle before the synchronized reset
clears it. The test therefore holds the request back with a core reset and asserts ``rst_mnt_n`` at 37 points of
the tag sweep, 4 cycles apart, so that the sweep ends inside that cycle in at least one of them. ``MODE`` must
still read 1 afterwards.

Mutants 15 and 17 used to change only what the interface description left free, namely when a replayed request
is answered and at which moment of the handshake a read is taken. The interface description now gives both as the
frozen RTL has them (sections Latency and Handshake), and the testbench checks them.

In the RTL a replayed request that waits for a store or a miss is not dispatched again until that entry has gone,
which it sees in the second cycle after the credit or the last beat, so its answer comes exactly 5 cycles after
that pin event. Mutant 15 lets the request go round the pipeline every 3 cycles while it waits, so where the end of
the wait falls in that round decides the answer. The new part of ``test=ordering`` moves the credit or last beat
over 2 to 18 cycles after acceptance, which meets every phase of the round. With the mutant the run fails 12 times,
for example with ``load id 3 ea 0000000010000c18 answered 3 cycles after its wait ended in cycle 4259 (accepted in
4252), expected 5``. A load that waits for an open miss and is dispatched between two beats of the refill meets the
tag write of the last beat and is answered 6 cycles after it.

In the RTL a read is taken when the access is performed, and the acknowledge then passes a two-flop synchronizer
and the ``mnt_ack`` register, so the value read is more than 20 ns older than the rise of ``mnt_ack``. The
testbench keeps its register view for the last 64 ``clk`` edges of a request and bounds every counter read by the
view at the last edge more than 20 ns before ``mnt_ack`` rises. Mutant 17 loads the read holding register in every
``clk`` cycle but that of the access, so the read returns the counter as it stood about 16 cycles later. During a
stream of one hit per cycle each of the six reads of ``LOADS`` in ``test=maint`` is 15 above the bound, for example
``counter 08 reads 56, expected 17 to 41``, and the random runs fail on reads during their traffic.

Mutant 96 keeps ``mnt_rdata`` through every write, because the holding register on ``clk`` changes only when a
read is performed, but it shows a read's value a few cycles before ``mnt_ack`` rises. The handshake rule of the
interface description says that ``mnt_rdata`` keeps the value read until the next read is acknowledged, so the
maintenance monitor now compares ``mnt_rdata`` in every ``clk_mnt`` cycle, outside a maintenance reset, with the
value taken at the last read's acknowledge. On a copy of the RTL with the mutant, ``test=basic`` fails with
``mnt_rdata changed from 04080828 to 00000001 between read acknowledges``.

The figures above come from a sign-off run of the design, bench, coverage and mutant checks on the current
testbench, in which the twelve runs took 5.2 s of RTL simulation. That run did not include the netlists. With the
testbench as it stood before the checks for mutants 15 and 17 were added, all twelve runs also passed on the
synthesized and on the final netlist, each from three random starts and from all ones (96 runs), in the third whole
sign-off run. With the current testbench (the stream of 1,024 hits under ``test=maint``), sign-off's gate-level
check passed 24 of 24 items on the synthesized and routed netlists of each configuration (run record "Release
1.4").

The testbench also runs in the four-state simulator named in ``tools/``, with the same file list. There every one of
the twelve runs of the current testbench prints ``BENCH PASS``, and no control output is unknown once reset has
acted.

Speed grade of 1 GHz
====================

The speed grade has the ECO revision's RTL, testbench and reference model, and sign-off runs the twelve runs at a
1.0 ns core clock with ``clk_mnt`` at 10 ns.

The stream of hits under ``test=maint``
---------------------------------------

``test=maint`` reads ``LOADS`` six times while the LSU offers a load that hits in every cycle, so that the counter
moves during the whole of every four-phase handshake: the testbench's register view must then bound each value read
by the counts at the access, which catches a read holding register loaded at the wrong time (mutant 17 above). The
test fails its own check if the stream has ended before the last read does::

   ERROR test: the stream of hits ended before the last read of LOADS

Each read takes ten cycles of the 100 MHz maintenance clock at either core period, so the six end 600 ns after the
stream starts at 1.0 ns and 610 ns at 1.25 ns. The stream was 512 hits, which last 640 ns at 1.25 ns but only
512 ns at 1.0 ns, so the speed grade's first sign-off run failed this check with every value read right (run records
"Sign-off of the speed grade" and "Times of test=maint's six reads at 1.0 ns"; design review R56). The stream is now
1,024 hits, which outlast the six reads at any core period above about 0.59 ns. Nothing else in the run changed.
``make ghz-maint_read_times`` times the reads on the current testbench: at 1.0 ns 424 hits are still queued when the
last read ends, at 1.25 ns 536, and both runs pass. The longer stream adds 512 cycles to ``test=maint`` (87,431
cycles on the base, 87,471 on the final, 100,256 on the ECO revision and 108,070 on the speed grade in sign-off's
bench check); the cycle counts in the tables above are those of the stream of 512 hits. Releases 1.0 to 1.3 were
signed off with the stream of 512 hits at their commits, where it passed at 1.25 ns.

With the stream of 1,024 hits every configuration's sign-off passes its testbench checks (the run record
"Release 1.4" gives the runs):

==========================  ===========  ===========  =====================  ==================  ===============
configuration               bench        gate level   lines, branches        mutants, all and    planted faults
                                                                             control
==========================  ===========  ===========  =====================  ==================  ===============
base                        16 of 16     24 of 24     594 of 594, 219 of     30 of 30, 20 of 20  (none listed)
                                                      219
final                       16 of 16     24 of 24     619 of 619, 228 of     30 of 30, 20 of 20  (none listed)
                                                      228
ECO revision                16 of 16     24 of 24     621 of 621, 228 of     30 of 30, 20 of 20  3 of 3
                                                      228
speed grade, 1.0 ns         16 of 16     24 of 24     621 of 621, 228 of     30 of 30, 20 of 20  3 of 3
                                                      228
==========================  ===========  ===========  =====================  ==================  ===============

The twelve runs at 1.0 ns also pass in the four-state simulator (``make ghz-bench_sim``, 12 of 12). CI runs the speed
grade's bench, mutants and coverage; the gate-level runs need the routed netlist, so ``make signoff`` runs them. The
RTL is that of the ECO revision, so no new logic needs tests of its own. Until the stream was lengthened, a copy of
the testbench with 1,024 hits stood in for these checks; it is retired.

Running
=======

Build from the project's root with Verilator::

   verilator --binary --timing -Wno-fatal --x-initial unique --x-assign unique --top-module fantail_l1d_tb \
     rtl/l1d_pkg.sv rtl/*.sv tb/sram/*.sv tb/cells/*.sv model/l1d_ref_pkg.sv tb/fantail_l1d_tb.sv \
     --Mdir build/tb/obj -o tb_sim
   build/tb/obj/tb_sim +test=ordering +period_ns=1.25

Add ``+forwarding=0`` to run the base mode. A failing check prints a line with ``ERROR``, the simulation time
and the cycle. After 25 errors the run stops, or after the number that ``+max_errors=N`` gives.
