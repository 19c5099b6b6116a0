====================
Fantail-L1D pipeline
====================

The cache is a three-stage pipeline behind the LSU port registers. S1 looks up the segment and addresses the
SRAMs, S2 compares the tags and merges store bytes into the chunk of every way, and S3 selects the hit way,
completes the request or replays it, and loads the response register. The arrays have a single port, so every
cycle one operation owns them, and the requests that lose wait in a small request buffer. This page describes
the RTL as built (``rtl/fantail_l1d.sv`` and the units below it) for someone who has to change it or test it.

Stages
======

=====  =====  =====================================================  ==============================================
stage  cycle  work                                                   registered at the end
=====  =====  =====================================================  ==============================================
S0     0      request on the pins                                    request buffer entry, S1 register
S1     1      segment lookup of the entry at the dispatch pointer,   S2 register: kind, ID, EA, GSID, segment hit,
              array arbitration, address and enables to the SRAMs    insert/remove fault, store data and mask
S2     2      tag compare with parity, hit vector, store merge in    hit copy and captured chunk in each way, S3
              each way, store-queue and S3-store compare             register with hit vector and compare results
S3     3      way select along the OR chain, replay decision,        response register, merge data, queue entry,
              store entry, miss allocation, invalidation result      miss entry, events
(4)    4      response on the pins
=====  =====  =====================================================  ==============================================

A load accepted in cycle 0 whose S1 gets the arrays in cycle 1 answers in cycle 4. S1 reads the request buffer
entry at the dispatch pointer, which was written at the end of cycle 0. The two fields on the S1 timing paths,
the segment number and the array index EA[12:4], are also kept in a small S1 register. It is loaded at the end of
every cycle with the entry that will be at the dispatch pointer next (the same entry, the next one, the head after
a replay, or the request arriving on the pins), so the segment compare and the SRAM address start at a flop.

The S2 path is the critical one. The tag SRAMs are read at the end of S1, and in S2 each way compares its 61-bit
tag with the registered GVA tag ``{GSID, EA[27:13]}`` and ANDs the result with the valid bit. The hit bit then
goes straight to the hit register copy inside its data way and to the central S3 register, with no other logic
after it. The 64-bit parity trees are deeper than the compare, so we let them run beside it into a central S3
register instead of into the hit. In S3 a way that matched with bad parity is dropped, both from the way select
(each way ANDs its hit copy with its parity result) and from the hit vector that the control uses. A word with bad
parity therefore reads as an invalid way, as the specification requires, one stage later. Everything that depends
on the hit vector (PLRU, victim, merge way, replay) works from the S3 registers.

In S3 each data way ANDs its captured 128-bit chunk with its own hit copy (and its parity result) and ORs the
result into a chain. The west chain runs from way 0 to way 3 and the east chain from way 7 to way 4, and the two
meet at the spine, where EA[3] picks the doubleword for the response. The same 128-bit result is the merged chunk
of a store hit. The response data mux is built from the registered kind and hit vector only, which leaves room for
the byte-wise forwarding mux of the final RTL drop just ahead of the response register.

Request buffer
==============

We keep every accepted request in one of four entries until it completes in S3. Three pointers walk the entries:
the tail (next write), the dispatch pointer (next request to look up) and the head (oldest request). Because
requests leave S3 in the order they were dispatched, the request in S3 is always the head.

The buffer does the job of both the skid buffer and the replay buffer.

* ``lsu_req_ready`` is a register. It is set for the next cycle only if at most one request will be waiting for
  dispatch, so the request that arrives while ready falls always has a place. At most two requests wait, and two
  more are in S2 and S3.
* A replay moves the dispatch pointer back to the head. The requests that were in S2 and S3 are dispatched again
  from their entries, followed by those that never were. Nothing is copied.

Ready is low while replayed requests are being dispatched again, while a segment operation waits for dispatch,
and during reset and the tag sweep. With a stream of one request per cycle, a stall of one cycle costs exactly
one cycle of ready, and the buffer empties again at once, so the next load hit answers in 4 cycles.

Array arbitration
=================

==========  ======================  ==============================  ==============================================
priority    operation               arrays                          comes from
==========  ======================  ==============================  ==============================================
1           merge write             data SRAM of the hit way        a store that hit in S3 in the previous cycle
2           refill beat             data SRAM of the victim way,    head of the refill buffer
                                    victim tag on beats 0 and 3
3           invalidation tag write  tag SRAM of the hit way         an invalidation that hit in S3
4           replayed request        all 8 tags, one data SRAM of    request buffer, dispatch pointer behind the
                                    each way (by EA[4])             youngest dispatched request
5           invalidation lookup     all 8 tags                      invalidation register
6           new request             as a replayed request           request buffer
==========  ======================  ==============================  ==============================================

Segment operations use no SRAM but still take an S1 slot, because they travel through S2 and S3 for their
response. During the tag sweep the tag SRAMs are written and nothing else runs.

The address and enable selects are built from registers (pending merge, refill count, invalidation state,
request buffer state), so the replay decision of S3 never reaches an SRAM pin. When S3 replays in the same cycle
in which S1 reads the arrays, the read is simply wasted.

Hazards inside the pipeline
===========================

Stores to one chunk
-------------------

The SRAMs have no write mask, so a store hit writes back the whole merged chunk in the cycle after its S3. A
chunk that S2 reads can therefore be older than two merges still in flight: the store in S3 and the merge being
written. Each way takes its S2 chunk from the newest of these three:

1. its own captured chunk, when S3 holds a mapped store that hit this way (with good parity) on the same set
   and chunk
2. the merge write data, when this cycle's merge writes this way on the same set and chunk
3. the SRAM

and merges the S2 store's bytes on top. Here is a run of three stores A, B and C to one chunk, followed by a
load L of the same bytes.

=====  =================  =========================  ==========================================
cycle  arrays             S2                         S3
=====  =================  =========================  ==========================================
1      read for A
2      read for B         A merges onto SRAM
3      read for C         B merges onto A (S3)       A hits, enters the queue
4      merge write of A   C merges onto B (S3)       B hits
5      merge write of B                              C hits
6      merge write of C
7      read for L
8                         L compares with the queue
9                                                    L overlaps A, B and C: replay
=====  =================  =========================  ==========================================

A load counts the store in S3 as a queued store (at the tail entry it is about to take), and the merge being
written is already in the queue, so a load of overlapping bytes never reads a stale chunk. It replays until the
stores have left the queue.

Tag writes
----------

A request in S2 or S3 looked up the tags as they were one or two cycles earlier. Every tag write (beat 0 clearing
a victim, beat 3 installing a line, an invalidation clearing a hit) therefore replays the loads and stores of
that set in S2 and S3. An S2 request that sees a tag write carries a flag into S3 and replays there.

Replay
======

S3 replays a load or store of a mapped segment in these cases.

===========================================  =====================  ==========================================
cause                                        requests               dispatched again when
===========================================  =====================  ==========================================
tag write on its set during S2 or S3         loads and stores       at once
overlap with a queued store or the S3 store  loads                  one of the overlapping entries has left
miss on a line with an open miss             loads                  that miss has closed
miss with all 4 miss entries open            loads                  any miss has closed
store queue full                             stores                 any entry has left
===========================================  =====================  ==========================================

A replay squashes the load or store in S2 (the request in S1 has not been dispatched yet) and moves the dispatch
pointer back to the head. The replayed request is not dispatched again until one of the entries it waits for has
gone. In the meantime the S1 slot is free for an invalidation lookup. This matters because a load that waits for
a refill waits for the whole miss latency, and an L2 that holds the refill until an earlier invalidation is
acknowledged would otherwise deadlock. New LSU requests never pass a replayed one.

Invalidation lookups are not LSU requests and keep no order with them. An LSU replay lets an invalidation in S2
go on, and an invalidation that meets a tag write simply goes back to its register and looks up again, without
squashing anything.

Refills
=======

A load that misses in S3 opens the lowest free miss entry with its line, its victim way and its own ID, chunk and
doubleword. The victim is the lowest-numbered invalid way that no other open miss in the set has taken, else the
PLRU way, else (when the PLRU way is taken) the lowest-numbered way not taken. A way whose tag fails parity counts
as invalid. An entry is sent to the L2 once every store that was queued on its line when it opened has had its
credit back, lowest entry first.

Beats go from the pins straight into a four-entry refill buffer. The beats of one refill come in chunk order and
never interleave, so beat *k* of every refill lands in entry *k*. A beat waits there for its array cycle. It waits
at most behind three merge writes, because a merge follows a read three cycles earlier and no read is dispatched
while a beat waits, so four entries never overflow. Every beat takes an array cycle, installed or not.

============  ==================================  ======================================
beat          installed refill                    no-install refill
============  ==================================  ======================================
0             clear the victim tag, write chunk   nothing written
1, 2          write chunk                         nothing written
3             write chunk, write the new tag,     nothing written, close the entry
              touch the PLRU, close the entry
============  ==================================  ======================================

The beat whose chunk the waiting load wants enters S2 as a fill answer and leaves through the response register
two cycles later, in the slot that its array cycle kept free. The install decision is taken again at every beat,
so a refill marked no-install after beat 0 leaves an invalid victim behind.

Store queue
===========

The store queue holds 8 entries of chunk address, data, byte mask and state. A store enters at the tail in S3 and
is answered there. It is sent to the L2 in order, at most one per cycle, when a credit is free and it no longer
waits for a refill. Each returning credit frees the head entry. A store that enters on a line with an open miss
marks the miss no-install and waits for its last beat. If that beat is written in the same cycle, the store does
not wait, because it would never see the close.

Invalidations
=============

The block takes one invalidation at a time. ``l2_inv_ready`` is low from acceptance until the acknowledge leaves.

==============  =================================================================================
state           meaning
==============  =================================================================================
idle            ready for the next invalidation
pending         waits for an S1 slot for its lookup
lookup          in S2 or S3
write           hit, waits for its tag write
==============  =================================================================================

In S3 the invalidation marks a matching open miss no-install. A miss goes straight back to idle with an
acknowledge, a hit waits for its tag write and acknowledges after it. Refill beats go ahead of the tag write, so
a refill whose victim is the hit way may clear that way and even install its new line there before the write.
The write then clears the new line. This costs a later miss but is safe, because the cache holds no dirty data.

Segment operations
==================

An insert or remove is dispatched only when S2 and S3 hold no load or store, so nothing ahead of it can replay
and pull it back. It writes the segment buffer at the end of its S1 cycle and takes its fault to S3 for the
response. The next request can be dispatched in the following cycle and sees the new mapping.

Rules of the L2 link
====================

These are the rules that the pipeline keeps on the L2 link. They are checked by the protocol models and by the
testbench runs named in the design review.

1. A miss request waits until every store that was queued on its line when the miss opened has had its credit.
2. A store that enters on a line with an open miss marks that miss no-install and is not sent before its last
   beat has been processed.
3. An invalidation that matches an open miss marks it no-install.
4. A load never joins an open miss. It replays until the miss has closed and then looks up again.
5. A no-install refill writes nothing into the arrays but still answers its load from the beat of its chunk.
6. The acknowledge of an invalidation follows its tag write, or its lookup when the line is absent, and only one
   invalidation is open at a time.
7. Every tag write replays the loads and stores of its set in S2 and S3.
8. Stores are sent in queue order, one credit each, and a credit frees the oldest sent store.
9. While the core domain is in reset or sweeping, beats, credits and invalidations are ignored and no miss or
   store is sent.

Reset and tag sweep
===================

``rst_n`` passes through ``l1d_reset_sync`` and one more flop. The ready outputs and the other control outputs
are cleared from the synchronizer output, and the core logic takes the delayed copy, so no port is ready in a
cycle in which the logic behind it is in reset. The store queue and the miss unit take the early copy, which
clears ``l2_st_valid`` and ``l2_miss_valid`` at the same edge.

After the release the sweep writes the all-zero tag word (invalid, parity correct) into one set of all 8 tag
SRAMs per cycle and clears that set's PLRU bits. The ports stay closed until the sweep has written set 127.

Clock gating
============

These register banks are clocked through ``l1d_clock_gate`` with ``scan_en`` as test enable: the request buffer
entries, the S2 and S3 registers, the captured chunk of each way, the merge data, the invalidation register, the
store-queue entries and the L2 store output, the miss entries and the L2 miss output, the refill buffer entries
and the fault record. The SRAM chip enables are forced low while ``scan_en`` is high.

Decisions
=========

The architecture and the interface decisions left these points open, and we settled them in the RTL.

* One four-entry request buffer serves as skid buffer and replay buffer. Ready is set when at most one request
  will wait for dispatch, which holds the load-hit latency at 4 cycles after a stall.
* A small S1 register holds the segment number and array index of the next request to dispatch.
* A replayed request waits until one of the entries it depends on has gone, and an invalidation lookup may use
  the free S1 slot meanwhile. New LSU requests still never pass it.
* Invalidations are handled one at a time, and a replay of one never squashes LSU requests.
* An invalidation tag write clears the way found at lookup, even if a refill has installed a new line there
  since.
* Every refill beat takes an array cycle, installed or not, not only the one that answers the load.
* The refill buffer is written from the pins, with no separate port register.
* Victim order: lowest invalid free way, PLRU way, lowest free way. A parity failure counts as invalid.
* Parity is checked one stage after the compare, off the hit path, with the same result as a check inside it.
* The PLRU is touched by load hits, store hits and installs, and cleared by the tag sweep.
* ``PARITY_ERRORS`` counts S2 cycles in which a lookup (load, store or invalidation, replayed or not) reads a
  word with bad parity. ``REPLAYS`` counts replays of loads and stores, not the retries of an invalidation.
* Events and the fault record reach the maintenance unit one cycle after S3, together with the response.
* The core logic is reset one cycle after the ready outputs are cleared.
* ``lsu_rsp_id`` and ``lsu_rsp_data`` carry no meaning in cycles without a response (the data is 0 for store and
  fault responses).
