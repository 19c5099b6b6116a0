==========================
Fantail-L1D specification
==========================

Fantail-L1D is the L1 data cache of our server core, one per core on a 16-core chip. It holds 64 KB in 8 ways of 128
sets with 64-byte lines, writes every store through to the L2, and is tagged by a 74-bit global virtual address
(GVA) that a segment buffer of ``SEG_ENTRIES`` entries makes from the core's 64-bit effective address (EA). Because
every process sees one global address space, the cache has no homonyms and needs no flush on a context switch.

In the core tile the block is a strip between the load-store unit (LSU) to the north and the L2 slice to the south.
The LSU sends one load or store per cycle and gets data back 4 cycles later on a hit. The L2 serves line misses,
takes the store-through writes under a credit scheme and invalidates lines that other cores write. A slow
maintenance port on the east edge reads a mode register, a fault log and event counters. The block is built in ASAP7
at 800 MHz, flat as the one level ``fantail_l1d``, with 24 SRAM macros and about 35,600 cells from synthesis.

What the ports do, cycle by cycle, and the outcome wherever requests meet is given in the interface description. The
pipeline description holds the detail of the RTL as written.

Addresses and the tag word
==========================

The EA splits into a 36-bit segment number (EA[63:28]) and a 28-bit offset (EA[27:0]). The segment buffer maps the
segment number to a 46-bit GSID, and the GVA is {GSID, EA[27:0]}. The cache index and the chunk select come from the
offset alone, so the arrays are read while the segment lookup is still going on.

=============  ===========  ===================================================
field          bits         use
=============  ===========  ===================================================
set            EA[12:6]     address of the tag SRAMs, 128 sets
chunk          EA[5:4]      16-byte chunk of the line
doubleword     EA[3]        half of the chunk that a load returns
tag            GVA[73:13]   61 bits, {GSID[45:0], EA[27:13]}
=============  ===========  ===================================================

Each tag SRAM word holds one way of one set:

=====  ==========  ==========================================================
bits   field       meaning
=====  ==========  ==========================================================
60:0   tag         GVA[73:13] of the line
61     valid       the line is present
62     reserved    written 0
63     parity      even parity over bits 62:0, so all 64 bits XOR to 0
=====  ==========  ==========================================================

A word whose parity fails counts as invalid. The lookup misses on it, the victim choice treats the way as free, and
the event is counted in ``PARITY_ERRORS``. The all-zero word is a correct invalid word, and it is what the tag sweep
after reset writes.

Memories
========

The block has 24 SRAMs, all single-port with a one-cycle read.

=====================  ============  =====  ==============================================
macro                  size (um)     count  use
=====================  ============  =====  ==============================================
``fakeram_256x128``    16.72 x 84.0  16     data, two per way (even and odd chunks)
``fakeram7_128x64``    16.72 x 21.6  8      tags, one per way
=====================  ============  =====  ==============================================

Each way owns one tag SRAM, addressed by the set, and two data SRAMs. The even SRAM holds chunks 0 and 2 of every
line and the odd SRAM chunks 1 and 3, both at address {EA[12:6], EA[5]}, and EA[4] picks the SRAM. For example,
chunk 3 of set 5 is word 11 of the odd SRAM. Eight ways of 2 x 256 x 16 bytes make the 64 KB.

A load reads all eight tags and, from each way, the one chunk that EA[4] selects, all in the same cycle. The way
select therefore happens after the read, and only 8 of the 16 data SRAMs are enabled. Stores, refill beats and tag
writes each write a single SRAM, since the SRAMs have no write mask. A store that hits is written as a whole merged
chunk one cycle after it leaves the pipeline.

The pseudo-LRU state (a 7-bit tree per set, 896 bits) sits in flops, because it is read and written in the same
cycle as a hit and an SRAM would need a second port.

Pipeline
========

========  =====  ============================================================================================
stage     cycle  work
========  =====  ============================================================================================
S0        0      request on the pins, written into the request buffer at the end of the cycle
S1        1      segment lookup (36-bit compare over all entries, 46-bit GSID select), address and enables to
                 all 24 SRAMs
S2        2      SRAM read, 61-bit tag compare with parity in all ways, store merge in each way, store-queue
                 compare on the GVA, hit vector and captured chunks registered
S3        3      way select along the OR chain, doubleword select, store enters the queue, miss allocated or
                 replay decided, response registered
(pins)    4      response on the pins
========  =====  ============================================================================================

A load hit takes 4 cycles pin to pin. The two port registers take one cycle each, and we can't drop them, because a
500 ps input or output budget leaves too little of the cycle for logic on either side. The SRAM read needs its own
clock edge between S1 and S2. That leaves S2 and S3 for the compare and the way select, which do not fit together in
one cycle (see Clocks).

The hit vector is computed in the centre of the strip, next to the tag SRAMs and the GSID register, and is
registered during S2 into a copy of the hit register inside each data way. In S3 each way then needs only a local
AND of its captured 128-bit chunk with its own hit bit. The results are ORed along two chains, ways 0 to 3 from the
west and ways 7 to 4 from the east, which meet at the spine, where EA[3] picks the doubleword for the response. The
same 128-bit result is the old chunk that a store hit merges into.

Every accepted request is written into a four-entry request buffer and stays there until it completes in S3. S1
reads the entry at the dispatch pointer, and a small S1 register holds the two fields on its timing paths (the
segment number and the array index), loaded with the entry that will be dispatched next. A request that can't get
the arrays in its S1 cycle waits in the buffer. ``lsu_req_ready`` comes from a register and is set only when at most
one request, counting the one that S1 reads in the cycle, will be waiting for dispatch, so the request that arrives
while ready falls always has a place and a replay never finds the buffer full. The same buffer serves the replays
(see Replay). A request accepted while an earlier one still waits answers later than 4 cycles.

Units
=====

==========================================  ===============================================================
module                                      contents
==========================================  ===============================================================
``fantail_l1d``                             top: request buffer, array arbitration, S1 to S3 control,
                                            response register, invalidation control, tag sweep
``l1d_segment_buffer``                      ``SEG_ENTRIES`` entries of segment number, GSID, shared and valid
                                            in flops, S1 lookup, insert and remove checks
``l1d_tag_array``                           8 tag SRAMs, comparators, parity, hit vector
``l1d_data_way``                            one per way: two data SRAMs, even/odd select, store merge,
                                            captured chunk, hit register copy, its link of the OR chain
``l1d_plru``                                tree pseudo-LRU, 7 bits for each of 128 sets
``l1d_store_queue``                         8 entries of chunk GVA, data, byte mask and state, overlap
                                            check, in-order drain with credits
``l1d_miss_unit``                           4 miss entries, refill buffer and writes, victim choice,
                                            invalidation matching
``l1d_maint``                               maintenance pin registers, four-phase crossing, mode, fault log,
                                            counters
``l1d_sram_data``, ``l1d_sram_tag``         wrappers of the two SRAM macros
``l1d_clock_gate``, ``l1d_sync``,           wrappers of the clock-gate cell, the two-flop synchronizer and
``l1d_reset_sync``                          the reset synchronizer
==========================================  ===============================================================

The segment buffer and the maintenance unit are described in more detail, with their decisions, clock gates and
crossings, in :doc:`segment_buffer_and_maintenance`.

``SEG_ENTRIES`` may be anything from 24 to 40, with 32 planned. It changes the size of the block and the depth of
the S1 lookup, but not the throughput, because the lookup is one cycle at any of these sizes. Each entry is 84 flops
with a 36-bit and a 46-bit comparator and its share of the GSID select. A trial synthesis of the buffer alone gave
about 8,400 cells for 32 entries, or about 260 cells an entry, so the accepted range moves the block by about 2,100
cells either way. The first synthesis sets it to the value that brings the base nearest 47,000 cells.

The first synthesis gave 31,808 cells at 24 entries, 33,624 at 32 and 35,597 at 40, about 237 cells an entry,
so ``SEG_ENTRIES`` is 40, the nearest to 47,000 that the accepted range allows. The requirements' estimate of about
47,000 cells was not reached even with ``SEG_ENTRIES`` at its maximum of 40. The planned size was therefore corrected
to the synthesized count, 35,573 standard cells and 24 SRAMs for the base, and 37,016 for the final (planned at 8%,
built at 4.1% more logic). Nothing was padded to reach the estimate and nothing was cut to meet it. Cell counts in this
specification are synthesized counts. The count after layout, which adds taps, the clock tree and hold and port
buffers, is a separate figure (47,938 for the routed base) and is never compared with the estimate.

Segment inserts and removes travel down the pipeline as LSU operations. An insert compares its segment number and
its GSID with every resident entry in S1 and writes an entry there. Because it drains the pipeline first and lets
nothing in until it has written, no lookup sees an entry half written. The checks and the replacement order are
given in the interface description, section Segment operations.

Array arbitration
=================

The arrays do one operation per cycle. When several want the same cycle, this order decides:

1. the merge write of a store that hit, in the cycle after its S3
2. a refill beat
3. an invalidation's tag write
4. a replayed request
5. a new request, which includes an invalidation lookup (an invalidation lookup goes ahead of a new LSU request)

Merge writes come first because the merged chunk is held in only one register and a younger store may already depend
on it. Refill beats come next because the L2 sends them without a ready. They wait in a four-entry refill buffer,
which the beats of one refill fill in chunk order, for at most three merge writes. Every beat takes an array cycle,
installed or not. The beat that carries the waiting load's chunk goes down S2 and S3 as a fill answer, in the slot
its array cycle kept free, so the answer never meets a hit in the response register.

Segment operations use no SRAM but still take an S1 slot, since they pass S2 and S3 for their response. During the
tag sweep only the tag writes of the sweep run. The address and enable selects of the SRAMs come from registers, so
the replay decision of S3 never reaches an SRAM pin. When S3 replays in a cycle in which S1 reads the arrays, that
read is simply wasted.

Replay
======

A load or store that can't complete in S3 is replayed. The load or store in S2 is squashed, and the dispatch pointer of
the request buffer moves back to the oldest entry, so the replayed request and everything after it are dispatched
again in order. Nothing is copied. ``lsu_req_ready`` stays low while the replay is being dispatched again.

=============================================  ==================  =========================================
cause                                          requests            dispatched again when
=============================================  ==================  =========================================
tag write on its set during S2 or S3           loads and stores    at once
overlap with a queued store, the S3 store or   loads               one of the overlapping stores has left
a merge in flight (same chunk GVA, a byte of                       the queue
the doubleword in the store's mask)
miss on a line with an open miss               loads               that miss has closed
miss with all 4 miss entries open              loads               any miss has closed
all 8 store-queue entries in use               stores              any entry has left
=============================================  ==================  =========================================

While a replayed request waits, its S1 slot is free for an invalidation lookup. This matters because a load may wait
for a whole refill, and an L2 that holds the refill until an earlier invalidation is acknowledged would otherwise
deadlock. Invalidations keep no order with LSU requests, and an invalidation that meets a tag write just looks up
again without squashing anything. New LSU requests never pass a replayed one.

A load never joins another load's miss. Each miss entry holds exactly one waiting load, and a second load on the
line replays until the miss has closed and then looks up again. This keeps the miss entry small, and it matters for
ordering (see the design review, case R12). Replay keeps the LSU's order for requests to one address, so a younger
request never completes before an older one that was replayed.

Store queue and miss unit
=========================

Stores look up the cache like loads. In S3 a store enters the store queue and is answered. If it hit, its merged
chunk is written one array cycle later. The queue drains in order to the L2, one write per credit, with 4 credits
after reset. A store in S3 in cycle *t* is valid in the queue in cycle *t* + 1 and can be chosen for sending then,
so its write is on the port (``l2_st_valid``) in cycle *t* + 2 at the earliest. An entry is freed when its credit
returns, which tells us that the L2 has performed the write. Because
credits carry no ID, the L2 must perform the writes and return the credits in the order sent.

A load that misses opens the lowest free miss entry with its line, victim way, ID, chunk and doubleword. The victim
is the lowest-numbered invalid way that no other open miss in the set has taken, else the pseudo-LRU way, else (when
another miss has taken that one) the lowest-numbered way not taken. A way whose tag fails parity counts as invalid.
The entry sends its line address to the L2 once every store that was queued on its line when it opened has had its
credit back. When several entries are ready, the lowest-numbered goes first.

The four refill beats come in chunk order. Beat 0 clears the victim's tag, each beat writes its chunk into the
victim way, and the last beat writes the new tag and touches the pseudo-LRU. A no-install refill writes nothing. The
install decision is taken again at every beat, so a refill marked no-install after beat 0 leaves an invalid victim
behind. The waiting load is answered from the beat that carries its chunk. The entry is open from allocation to the
last beat.

The block takes one invalidation at a time. A hit waits for its tag write (behind refill beats) and then
acknowledges, and a line that is absent acknowledges straight after the lookup. The tag write clears the way that
the lookup found. If a refill has taken that way as its victim in the meantime and installed its new line there, the
write clears the new line. That costs a later miss but is safe, because the cache holds no dirty data.

Back-to-back stores to one chunk need a bypass. A store in S2 reads the chunk from the SRAM while up to two older
merges of the same chunk are still ahead of it, one in S3 and one being written. S2 therefore compares set, chunk
and way with both, and the store merges onto the newest merged chunk in flight. A load counts both as queued stores,
so it replays instead of reading the stale chunk.

Ordering rules
--------------

The ordering of misses, refills, queued stores and invalidations is the block's main hazard. These rules hold it:

1. A miss request is not sent while the store queue holds an older store to the same line. It waits for that store's
   credit. This matters even though an overlapping load replays, because a load of another chunk of the line does
   not overlap and would otherwise install a line without the queued store's bytes.
2. A store that enters the queue on a line with an open miss, sent or not, marks the miss "no install". The store is
   not sent to the L2 until that refill's last beat has been processed.
3. An invalidation that matches an open miss marks it "no install", also when some of its beats have already
   arrived. A no-install refill answers its waiting load and writes nothing into the arrays.
4. ``MODE`` bit 1 (allocate disable) makes every miss allocated while it is set a no-install miss.
5. ``l2_inv_ack`` is sent after the invalidation's tag write, or after its lookup when the line is absent, in the
   order the invalidations were accepted.
6. A load never joins an open miss (see Replay).
7. Every tag write replays the requests of that set in S2 and S3, because they looked up the tag as it was before.

Rules 1 and 2 are ordered by age. A miss waits only for the stores that were queued when it opened, and a store
waits only for a miss that was open when it entered, so every wait points at an older operation and no cycle of
waits can form. Waiting for every queued store of the line instead deadlocks (case R2), and marking only misses
already sent lets a younger store reach the L2 first, so that the older load returns the younger value. Rule 6
closes the gap that rule 3 leaves. Without it, a load accepted after an invalidation acknowledge could join an open
no-install miss and return the old line.

These rules were model-checked before the store queue and the miss unit were written, with one model of the L2 link
messages and one of the pipeline cycle by cycle. The protocol models description gives their sizes, what they check
and what they leave out. The L2 link model showed each clause above to be needed: the age order of rules 1 and 2
(without it the model deadlocks or returns a younger value), rule 1 for loads of another chunk of the line, and the
marking of a miss whose beats have already started. It also fixed what the block may assume of refill data, which is
the line as the L2 read it when it started the refill, and nothing newer.

Both models pass with the rules as written here. Besides the clauses above, they made these points precise:

* A store that enters the queue in the cycle in which a no-install refill processes its last beat does not wait for
  that miss, since the entry is closing.
* S3 decides on the miss entries and tags as they were at the start of its cycle. An entry that closes in that cycle
  is not yet free for the load in S3, and the victim is chosen from the tags before any write of that cycle.
* A tag write replays an invalidation lookup of its set like any other request.
* A load "accepted after the acknowledge" is one accepted in a cycle after the one in which ``l2_inv_ack`` pulses.

Each rule was shown to be needed by a copy of a model with that rule removed, and each such trace is a directed case
of a testbench run:

================================================================  ====================
case                                                              run
================================================================  ====================
a load one cycle behind a store to its chunk (R1)                 ``test=store_chunk``
two stores to one chunk on consecutive cycles (R1)                ``test=store_chunk``
a store to the victim line in the cycle beat 0 clears it (R3)     ``test=refill_race``
a load that read the tags just before the install (R3)            ``test=refill_race``
a refill answer and a hit wanting one cycle (R4)                  ``test=ordering``
a miss and a younger store on one line, no credits (R2)           ``test=ordering``
a miss on a line with an older store to another chunk             ``test=ordering``
a younger store on a line whose miss is not yet sent              ``test=ordering``
an invalidation between refill beats                              ``test=invalidate``
a tag write during an invalidation lookup                         ``test=invalidate``
================================================================  ====================

Throughput
==========

The block takes one access per cycle. At 800 MHz a stream of 8-byte loads is 6.4 GB/s. The arrays have one port, so
each refill beat and each merge write of a store hit takes one array cycle away from new requests. A miss costs 4
cycles and a store hit 1. For example, 100 accesses with 2 misses and 10 store hits take about 118 cycles.

We measure the rate against the cycles that are left free. Over a window of *N* cycles in which the LSU offers a
request in every cycle, with *A* requests accepted, *R* refill beats and *M* store-hit merge writes,

   access_rate_pct = 100 x *A* / (*N* - *R* - *M*).

The window leaves out the pipeline's fill and drain at the start and end of the run. A replay, a stall on a full
queue or a lost cycle in the request buffer all count against the design. The specification requires access_rate_pct
of at least 99.5 in the sustained workload of the testbench (``test=workload``), which also reports load_gbps as 8
bytes x loads answered x 0.8 GHz / *N*. Invalidations and segment operations take array cycles too, but the workload
sends none.

A second load or store to a line whose miss is still open costs more. A load never joins an open miss, so it is
replayed, and the port with it, until the refill's last beat has been written. A stream of 8-byte loads through
lines that all miss therefore takes about *T* + 16 cycles for each line, with *T* the L2's latency from the miss
request to the first beat, against the 8 cycles of a design that lets such loads wait on the miss. We accept this in
the base because answering several loads from one beat needs a response cycle for each, and the refill port has no
flow control, so the refill buffer could not be bounded. The throughput target is met for the traffic that the
workload describes (mostly hits, some misses to distinct lines), and the design review lists the case.

Resets and modes
================

Clock domains and the maintenance crossing
------------------------------------------

Everything runs on ``clk`` except the maintenance pin registers and the handshake logic behind them, which run on
``clk_mnt``. The maintenance registers themselves are in the ``clk`` domain, next to the events they count. Every
``mnt_*`` pin is registered on ``clk_mnt``, so the 4.5 ns port budget is timed at every one of them. The registered
request crosses to ``clk`` through a two-flop synchronizer while address, write enable and data are held steady, and
the clk side samples them once the request has arrived. The access is performed in one ``clk`` cycle, its read data
go into a holding register, and the acknowledge crosses back the same way. ``mnt_rdata`` is loaded from the holding
register when the synchronized acknowledge rises, in the same ``clk_mnt`` cycle as ``mnt_ack``. No other signal
crosses between the domains.

Resets
------

``rst_n`` and ``rst_mnt_n`` are each synchronized in their own domain by two plain flops (``l1d_reset_sync``), so
both the assertion and the release take effect on the clock. Every flop has a synchronous reset or none. We use no
asynchronous reset because ASAP7's only flop with an asynchronous clear has no scan input, and every flop must be a
scan flop. A reset pulse must last at least 4 cycles of its own clock. In the core domain the control outputs are
cleared straight from the synchronizer, and the rest of the logic takes a copy one flop later, so no port is ready
in a cycle in which the logic behind it is still in reset.

A core reset alone resets the segment buffer, store queue, miss entries, credits, counters, mode and fault log. The
SRAMs keep their contents through a reset and come up random at power-up, so after ``rst_n`` is released the block
writes the all-zero tag word into every set of all 8 tag SRAMs, one set per cycle, and clears that set's pseudo-LRU
bits. The core domain counts as in reset until this sweep has ended, 128 cycles later, and its ports accept nothing
until then. The data SRAMs are not cleared, since no line is valid. The maintenance side goes on through a core
reset. An acknowledge already raised completes with the data read before the reset, because the holding register has
no reset, and a request not yet performed waits for the end of the sweep and is then performed once.

A maintenance reset alone resets the launch register, ``mnt_ack`` and ``mnt_rdata``. The held access fields have no
reset and load only at a ``clk_mnt`` edge at which the ``mnt_req`` pin register and the launch register were both
low, so a request in flight is abandoned and performed at most once, with the master's fields or not at all. The
block then waits to see ``mnt_req`` low before it takes a new request, so a request that the master still holds is
not performed a second time. The ``mnt_req`` pin register and the flag that records the low sample have no reset and
keep sampling through the reset, so a master that lowered ``mnt_req`` during the reset can raise it again in the
first cycle after the release and is served. The port-visible behaviour of both resets, and what becomes of a write
that a maintenance reset abandons, is in the interface description, section Reset.

Modes and scan
--------------

The block has two modes, ``func`` and ``shift``. In ``shift`` both clocks run at 100 MHz with ``scan_en`` high. Scan
is full. Every flop, the reset synchronizers included, becomes a mux-D scan flop, and the flops are stitched by
placement into 8 chains. Chain 7 holds the ``clk_mnt`` domain alone, and chains 0 to 6 the ``clk`` flops. From
release 1.2 the 90 spare flops (section Spare cells) are on chains 0 to 6 too. The routed base then has 1,518 or
1,519 flops on each of chains 0 to 6 (10,713 in all), the routed final 1,529 or 1,530 (10,786), and chain 7 has 82
in both. The SRAM chip enables are held low while ``scan_en`` is high, so shifting cannot write an SRAM.

Register banks that load under one enable (the request buffer entries, the S2 and S3 registers, the captured chunks
and merge data, the segment entries, the store-queue and miss entries with their L2 outputs, the refill buffer, the
invalidation register, the fault record, the read-data holding register and the counters) are clock-gated through
``l1d_clock_gate``, whose test enable is ``scan_en``, so every gate is open while shifting.

After shifting every flop holds shifted data, ``MODE`` and the other maintenance registers included, so ``rst_n`` and
``rst_mnt_n`` must both be applied before functional operation. The flop of ``MODE`` bit 2 in the ECO revision is a
spare of release 1.2, which that release already clocks from the tree and stitches into a ``clk`` chain, so the ECO
changes neither the chains nor the clock tree (section The cone).

Floorplan
=========

Outline
-------

The strip is about four times as wide (east to west) as it is tall, and the core tile fixes its width. We define
utilization as the standard-cell area over the core area that the macros leave free, so the keep-out around the
SRAMs counts as free area. Under that reading the two targets, 48% with the final RTL and about 44% with the base,
agree only if the final adds about 8% of logic. The outline is sized for the final RTL at 48%, and the base is built
in the same outline.

The macro row sets the width. Each way is two data SRAMs of 16.72 um with a channel of about 6 um between them, 39.4
um in all, and the eight ways take 315 um. The central spine is about 115 um wide, so

   W = 315 + 115 = about 430 um.

The height then follows from the cell area. With *A* the final standard-cell area after routing (the clock tree and
hold repair included) and the 24 macros taking 25,361 um²,

   H = (25,361 + *A* / 0.48) / W.

Our first estimate is 6,800 um² for the base at synthesis, about 7,500 um² for the base after placement and 8,100
um² for the final. That gives H = 98 um, an aspect of 4.4 to 1, 16,875 um² of free area, and 44.4% for the base in
the same outline. The data SRAMs are 84 um tall, so the height beyond 84 um goes to bands above and below the row,
about 7 um each at this estimate. The south band gets the larger share, because the L2 port brings 490 pins against
287 from the LSU, and the refill buffer and store data sit there.

The first placement at 40 segment entries replaced these estimates. The base placed at 7,173 um² of cells. With
300 um² more for the clock tree and the hold buffers at the SRAM inputs, and 8% more logic for the final, *A* =
1.08 x 7,473 = 8,070 um², so H = (25,361 + 16,813) / 430.056 = 98.07 um, which we rounded down to 363 rows of
0.27 um, 98.01 um. In that core of 430.056 x 98.01 um (4.4 to 1, 16,789 um² free) the base placed at 7,013 um², or
41.8%.

At RTL freeze the outline was computed once more, from the routed base. A first routed layout in a trial outline
of 100.44 um (SRAMs apart, as described under Macros) had 7,643 um² of cells with the clock tree, the hold buffers
and the repairs. With 8% more for the final, *A* = 1.08 x 7,643 = 8,254 um², so H = (25,361 + 17,196) / 430.056 =
98.96 um, which we round up to 367 rows, 99.09 um. The core frozen at RTL freeze was 430.056 x 99.09 um and the
die 432.216 x 101.25 um (4.3 to 1), with 17,253 um² free, in which the routed base filled 44.4%. Both revisions keep
the pin order in ``flow/pin_order.txt``.

The forwarding drop, built in full, came out smaller than the 8% from which that outline was sized: 4.1% more
cells at synthesis (37,016 against 35,573) and 1.6% more routed cell area (7,792 um² against 7,668). In the outline
of 367 rows the routed final filled only 45.2% of the free area. The requirements set utilization by the final RTL,
and the base's "about 44%" was a forecast under the 8% estimate, so for release 1.1 the outline is derived from the
routed final instead. With *A* = 7,792 um²,

   H = (25,361 + 7,792 / 0.48) / 430.056 = 96.72 um,

which we round up to 359 rows, 96.93 um (358 rows, 96.66 um, would be short). The core is therefore 430.056 x 96.93
um and the die 432.216 x 99.09 um (42,828 um², 4.4 to 1), with 16,324 um² left free by the macros. At the cell
areas of release 1.0 the final fills 47.7% of it and the base 47.0%. The base's figure misses the requirements'
"about 44%" by three points, and it stands as a listed miss of the base, since the outline is sized for the final
and no cell is added or removed to move either figure. No outline can meet both targets with the drop as built,
since the final's cell area is only 1.016 times the base's while 48% and 44% need 1.091. In the outline of 367
rows the base met its 44% and the final missed 48% by three points. The outline of 359 rows reverses that, because
the requirements size the block by the final RTL, and the choice between the two is the block owner's.

The 2.16 um come out of the north band. The macro row keeps its place on the M4 track grid (y = 8.64 um), so the
south band stays 7.56 um high and the north band goes from 7.53 um to 5.37 um. Global routing of both layouts of
release 1.0 showed why. Counted over the spine, the horizontal layers of the south band carried 63% (M2), 94% (M4)
and 69% (M6) of their reserved tracks, and those of the north band 23%, 48% and 28%. The south band takes the 490
L2 pins and the buses from them to the store queue, the miss entries and the refill buffer, while the north band
takes the 287 LSU pins, most of which end in port registers close to the edge. Taking the rows from the south would
have put its M4 over capacity along the whole spine. The tag block stays centred on the data row, at the same
place as before.

The sign-off limits hold this outline as a goal on the die area (at most 42,829 um²) for both revisions, and a cell
ceiling of 77,000, twice the corrected plan of about 38,500 cells for the final (section RTL freeze). The ceiling is
a bound of that check and not a target. The outline of release 1.0 (core 430.056 x 99.09 um, die 432.216 x 101.25
um) stays with that release's tag.

Macros
------

The data SRAMs form one row across the strip, ways 0 to 3 west of the spine and ways 4 to 7 east of it, in order
from west to east. All pins of the macros are on the M4 left edge in R0. Within a way the two SRAMs face each other
across the channel, so the west SRAM is placed MY and the east one R0, and the channel holds that way's logic
(merge, captured chunk, hit register copy and its link of the OR chain).

The spine holds the tag SRAMs as one block of four columns of two. The columns face each other in pairs across two
channels of about 5 um, which hold the comparators and parity trees. The block is 4 x 16.72 + 2 x 5 = 77 um wide and
2 x 21.6 + 2.16 = 45.4 um tall, centred in the spine.

No two SRAMs abut. Back-to-back SRAMs stand at least 0.1 um apart and the two SRAMs of a tag column 2.16 um (one
step of the macro grid), because in the first routed layout the M4 wires that reached pins next to an abutted seam
broke the M4 spacing rule.

Rows stop 1.0 um short of an SRAM at its sides and 1.08 um above and below it, which is the only keep-out. In the
outline of 359 rows the rows then hold 13,413 um², so at 48% of the free area the final's cells fill about 58% of
the placeable rows.

Regions
-------

Only the S1 to S3 logic stays in the spine: the LSU port and response registers and the segment buffer to the north
of the tag block, and the store queue's address and control, the miss entries and the L2 port registers to the
south. Everything off those paths (the pseudo-LRU, the refill buffer, the store data, the maintenance registers and
counters) goes into the bands and channels over the inner ways. No region should be placed above about 60%.

==========================  ===============  ==============================  ====================
region (H = 96.93 um)       free area (um²)  contents                        cells at 60% (um²)
==========================  ===============  ==============================  ====================
spine                       8,190            S1 to S3 logic, port registers  4,910
each way (channel, bands)   1,015            way logic, off-path units       610
==========================  ===============  ==============================  ====================

With 7,792 um² of final cells and at most 4,910 um² of them in the spine, the ways and bands carry the other 2,880
um² at about 35% on average, which leaves room for repair buffers along the strip. The segment buffer does not fit
north of the tag block alone. In the routed final of 359 rows the placer put about a third of its flops east of the
tag block, a third over ways 4 to 6 (mostly in their channels) and the rest north and south of the tag block.

The worst paths of release 1.0 lie in the spine. In the base, setup was tightest from ``l2_fill_valid`` on the south
edge to the clock gate of refill-buffer entry 0 (+175.7 ps at SS). In the final it was the segment buffer's search
for its lowest free entry, a chain of 27 AND gates from the valid flops in the east spine (x = 267 um, y = 30 to 43
um) to the clock gate of entry 38 at (331, 57) um, at +113.2 ps. The tightest hold paths run from the maintenance
pins on the east edge into their port registers (+9.6 ps at FF) and along scan stitches between counter flops.
The shorter north band takes no area from these places, but the east pins move by up to 2 um.

Spare cells
-----------

From release 1.2 both revisions carry spare cells, so that a fix after the masks are cut can be made in metal
alone. The spares stand in clusters, each of which can build a small next-state or select cone on its own:

==============  =====  ===============  ==========================================
cell            count  area (um²)       use in a fix
==============  =====  ===============  ==========================================
``SDFHx1``      2      0.729            a new register bit, still scanned
``INVx1``       2      0.087            polarity, select of the mux
``NAND2xp5``    1      0.058
``NOR2xp33``    1      0.058
``AND2x2``      1      0.087            a gate on an existing term
``OR2x2``       1      0.087
``AO21x1``      1      0.087            a term ORed into a read-data bit
``OAI21xp5``    1      0.073
``AO22x1``      2      0.262            one of them with an inverter is the 2:1 mux
``BUFx4``       1      0.102            a longer wire or a larger load
``TIELOx1``     1      0.044            ties every input of the cluster
==============  =====  ===============  ==========================================

A cluster is 14 cells and 1.68 um². The kit has no 2:1 mux cell, so the second AO22 stands in for it. Every input
of a spare is tied low through its cluster's tie cell and every gate output is left open. The spare flops are mux-D
scan flops like every other flop. Their functional input is tied low, their clock comes from ``clk`` through the
tree, and the stitch puts them into chains 0 to 6, so a flop that a fix takes into use stays scanned and the fix
never touches the clock tree.

The clusters are spread as the logic is, so that no logic cell lies more than about 20 um from one:

=========================  ========  ==================================================================
region                     clusters  place
=========================  ========  ==================================================================
way channels               16        two in each channel, at a quarter and three quarters of the SRAM
                                     height, since one at mid-height would be 42 um from the ends
bands                      16        one at each end of every channel, in the south and the north band
spine                      12        four in a row north of the tag block and four south of it, one
                                     beside it on either side, one in each comparator channel
maintenance                1         at the centre of the ``u_maint`` flops clocked by ``clk``
=========================  ========  ==================================================================

The spine is the densest region, because the tag compare, way select, load result and store queue are where a
late fix is most likely. The ``clk``-domain maintenance registers are not fixed in place. The placer put them over way 4
in the north band in the base and in way 7's channel in the final, so their cluster is placed where they are found
after the first global placement. The 45 clusters hold 630 cells and 75.5 um², under 1% of the routed cell area of either
revision. In the routed layouts of release 1.2 the farthest logic cell is 21.2 um from a cluster.

The clusters are made by ``flow/spares.tcl`` after the first global placement and before the chains are stitched.
It finds every place by query (the SRAMs, the tag block and the maintenance flops), so it follows the floorplan if
that moves. Each spare is named ``spare_CLUSTER_ROLE``, for example ``spare_way3_lower_and2`` or
``spare_spine_north_2_flop_0``, where the cluster names follow the table (``wayN_lower``, ``wayN_upper``,
``wayN_south``, ``wayN_north``, ``spine_north_N``, ``spine_south_N``, ``spine_west``, ``spine_east``,
``spine_tag_west``, ``spine_tag_east``, ``maint``), and the tie net is ``spare_CLUSTER_tie_lo``. The gates and the
tie cells are marked dont-touch so that repair leaves them alone. The flops are not, because the tree builder does not
clock a dont-touch flop, so repair may size a spare flop up for its scan link. The layout check counts the clusters
by region, holds each within 4 um of its place (12 um for the maintenance cluster), checks that every spare is
either tied and open or wholly in use, and measures the reach.

Pins
----

======  ==================================================  =====
edge    ports                                               pins
======  ==================================================  =====
north   ``lsu_*``                                           287
south   ``l2_*``                                            490
east    clocks, resets, ``mnt_*``, ``scan_*``               96
======  ==================================================  =====

The LSU and L2 pins are each spread over about twice the spine's width (about 230 um), centred on it and ordered by
bit. On the south edge that is a pitch of about 0.47 um, or about ten M5 tracks for each pin. Way 7's east SRAM
ends at the east edge, and its obstruction covers M1 to M4 over its full height, so the east pins are placed on M6
above it. They are spread evenly over the core height, which in the outline of 359 rows gives a pitch of 1.01 um
from y = 1.6 um to 97.5 um. ``clk`` is at y = 19.7 um and ``clk_mnt`` at 20.8 um, over way 7's east SRAM and about
8 um south of the tag block, so the first clock buffers stand in way 7's channel and in the south band. Wide buses (refill and
store data out to the ways, way-select results back) run east and west on M6 over the macros, whose obstructions end
at M4.

Power grid
----------

The grid uses the M1 and M2 rails under the cells, M5 straps over logic and macros, M6, and M7 straps, which are the
block's supply pins and where the tile's grid lands from M8. The straps are laid at fixed pitches from the core's
south-west corner: M5 pairs of 0.12 um straps every 5.4 um, M6 pairs of 0.288 um straps every 5.4 um across the
height (the first at 0.513 um above the core's edge), and 40 pairs of 0.544 um M7 straps every 10.8 um across the
width, each over the full core height. The shorter outline only shortens the M5 and M7 straps
and drops the topmost M6 pair, so the M7 pins keep their x positions. In that outline sign-off read a drop of 0.58%
on VDD and 0.74% on VSS for both revisions, worst at the tag SRAMs, with the grid fed along every M7 strap, so the
figures are estimates until the tile's landing points are known. The M5 straps run over every SRAM column and pick up
the SRAMs' M4 supply pins directly, so no macro current flows through the cell rails.

The requirements allow a static IR drop of 3% of the supply on each rail, and the drops of the block and of the
tile's grid above it add. We split the 3% as 2% for the block, counted from its M7 pins, and 1% for the tile's grid
from the bumps down to M7. The block's sign-off configuration holds it to the 2% share, which is tighter than the
limit it inherits. The analysis takes 4 mW for each data SRAM
and 2 mW for each tag SRAM, 80 mW for the 24 macros, and the cell power from the activity of the workload run.

Clocks
======

Periods and corners
-------------------

===========  ======  ===========  ==================================
clock        mode    period       uncertainty (setup, hold)
===========  ======  ===========  ==================================
``clk``      func    1.25 ns      40 ps, 8 ps
``clk_mnt``  func    10 ns        40 ps, 8 ps
both         shift   10 ns        40 ps, 8 ps
===========  ======  ===========  ==================================

Setup is timed at the SS corner (0.63 V, 100 C), and hold at SS and at FF (0.77 V, 0 C). On-chip variation is a 5%
derate, early and late, on cells and nets. The SRAMs have a typical view only, so they take 10%, and every figure
that rests on their timing is an estimate.

``clk`` and ``clk_mnt`` are asynchronous. The paths between them (into the two synchronizers, and from the held
address, write enable, data and read data) are not cut but bounded to 1.25 ns, one ``clk`` period, without clock
latency. The held values are steady for at least one ``clk`` cycle after the synchronized request or acknowledge
arrives before anything samples them, so this bound leaves them settled in time. Hold is not checked across the
crossing, since a hold check between unrelated clocks means nothing. The reset pins are asynchronous inputs into
their synchronizers and are bounded the same way. No clock groups or full false paths are used, so every path of the
block stays timed, and each exception is written next to its constraint with its reason.

In ``func`` sign-off holds ``scan_en`` low by case analysis, while the layout flow leaves it free so that the shift
paths also get timed and hold-repaired in the one run. In ``shift`` ``scan_en`` is held high, which selects every
scan input, opens every clock gate and holds the SRAM enables low, so the timed paths are the chains themselves.

Port budgets
------------

================  ===========  ============  =================================
interface         clock        input/output  left inside the block
================  ===========  ============  =================================
``lsu_*``         ``clk``      500 ps        1,250 - 500 - 40 = 710 ps
``l2_*``          ``clk``      625 ps        1,250 - 625 - 40 = 585 ps
``mnt_*``         ``clk_mnt``  4.5 ns        10,000 - 4,500 - 40 = 5,460 ps
================  ===========  ============  =================================

The delays count from the mean clock arrival at the block's registers, so the insertion delay of our tree does not
eat the budget, only its skew at the port registers does. Every output comes straight from a register, and most
inputs go straight into one, so the budget on the right holds only wire, buffers and the register's own setup or
clock-to-output time. The valid, ready and credit inputs (``lsu_req_valid``, ``l2_miss_ready``, ``l2_fill_valid``,
``l2_st_credit``, ``l2_inv_valid``), ``lsu_req_op``, the bits of ``lsu_req_addr`` and ``lsu_req_wdata`` that the S1
register takes, ``l2_fill_id``, ``mnt_we``, ``mnt_addr``, ``mnt_wdata`` and ``scan_en`` first pass through logic or
into a clock-gate enable, and for them the block's share of the budget holds that logic too (integration notes,
section Port budgets). The scan ports take 500 ps in both modes, on ``clk`` for chains 0 to 6 and on ``clk_mnt`` for
chain 7. No driver or load is given for the neighbours, so every input, the clocks included, is taken as driven by a
``BUFx2_ASAP7_75t_L``, and every output drives 4 fF (about one buffer input and 15 um of wire).

The S2 budget
-------------

S2 is the critical stage. The tag SRAM's data leave the macro after the clock edge and must become a hit vector and
reach the hit register copy in the farthest way within the cycle.

=============================================================  ========
item                                                           ns
=============================================================  ========
period                                                         1.250
setup uncertainty                                              -0.040
tag SRAM clock to output, 0.218 ns with 10% derate             -0.240
left for compare, hit vector and distribution                  0.970
=============================================================  ========

Of the 0.97 ns we expect the capture flop's setup and the 5% derate on the logic to take about 0.1 ns, the 61-bit
compare and hit vector about 0.35 ns, and the distribution to the outermost way, about 200 um away on M6 with
repeaters, about 0.3 ns. That leaves about 0.2 ns of margin before placement. The 64-bit parity trees are deeper
than the compare, so they stay off this path. They run beside it into a central S3 register, and in S3 a way that
matched with bad parity is dropped from the way select and from the hit vector, which gives the same result one
stage later. The GSID half of the compare comes from the S1 register and fans out to all eight comparators, so it
must be buffered as a tree centred on the tag block.

S3 has the local AND with the hit register copy and the parity result, an OR chain of four links across about 160 um
on each side of the spine, and the doubleword select into the response register. Because the parity result comes
from the centre, S3 carries it out to the farthest way and the OR chain back, about 400 um of wire in all. This is
the path to watch at the first placement. S1 has the segment lookup (a 36-bit compare over all entries, then a
46-bit AND-OR select) into the GSID register, and in parallel the SRAM address from the request buffer to all 24
macros. Both are shorter than S2. The figures above are estimates until the first placement replaces them.

Clock tree
----------

``clk`` enters on the east edge and runs as a trunk along the strip. The SRAM clock pins hang on the same tree as
the registers, so the macros see about the same insertion delay as the flops that feed and capture them. The flops
and the clock tree use LVT cells. SLVT cells are allowed on the critical S1 to S3 paths, up to 35% of all cells.

Final RTL drop
==============

The final RTL drop adds store-to-load forwarding. A load whose doubleword is fully covered by older stores that are
still queued takes its bytes from those stores instead of replaying, and a load that overlaps them only in part
still replays. The values that loads return do not change, only when they return. The drop adds logic at the end of
the load result path and no pins or registers of the maintenance port. It waits for the proof of the ordering
rules and may miss first silicon, so both revisions are delivered in the same outline, pin placement and targets.
The final is built from a patch applied to a copy of the frozen RTL and has its own sign-off configuration, with
the same limits and a table of what is frozen. A later change in metal only gives the final a switch that turns
forwarding off (section Forward disable).

Forwarding rules
----------------

A load compares its chunk address (``{GSID, EA[27:4]}``) and its eight bytes with the stores that are older than it
and not yet credited. In the load's S2 cycle these are:

* every valid entry of the store queue, including the head entry whose credit returns in that cycle and the entry
  whose merge write takes the arrays in that cycle
* the store in S3, when its segment is mapped. It enters the queue at the end of that cycle and is the youngest of
  them. If it replays instead, the load in S2 is squashed with it and compares again later. The store in S3 sees the
  queue as it was at the start of the cycle, so it replays when it finds all 8 entries valid, even if a credit frees
  one in that cycle. It therefore never takes the slot of a valid entry.

A store matches a byte of the load when the chunk addresses are equal and the store's byte enable for that byte is
set. The load is **covered** when each of its eight bytes is matched by at least one store and none of the matching
queue entries is marked as written before an invalidation (below). For each byte it then
takes the value of the youngest matching store, counting age from the store in S3 (youngest) back to the head of
the queue (oldest). Different bytes may come from different stores. A store with no byte enabled matches nothing.
A load that matches some of its bytes but not all, or that matches a marked entry, is **partly covered** and is
handled exactly as an overlapping load of the base. It replays if one of the matching entries is still queued in its
S3 cycle and is dispatched again once one of them has left. If all of them have left by its S3 cycle, it completes
from the arrays like any other load.

Only a load's own lookup is compared. A fill answer (the beat that answers a waiting load) and an invalidation
lookup are never covered, so a load that missed always returns the refill's bytes, even when a younger store to the
same chunk has entered the queue during the refill.

Each queue entry has a mark that is set, when an invalidation is accepted, in every valid entry that has been on
``l2_st_valid`` in that cycle or before. The L2 may perform such a write long before it returns its credit, and a
write of another agent can follow it in the L2 and cause the invalidation. A load accepted after the acknowledge
must observe that later write, so the marked entry must not supply bytes. Entries not yet written, and the store in
S3, reach the L2 after the invalidation was sent and stay forwardable. This includes the entry whose write is
decided in the cycle of the acceptance, since it is on ``l2_st_valid`` only in the next cycle. The mark is set for
every written entry whatever the invalidation's line, because a compare of 68 bits in each entry would cost more
than the few forwards it keeps. A new store entering the slot clears it.

A covered load is answered from the stores whatever its tag lookup finds:

==================================================  ===========================================================
tag lookup of a covered load                        outcome
==================================================  ===========================================================
hit                                                 answered from the stores, touches the PLRU like a load hit
miss                                                answered from the stores, no miss entry, no miss request,
                                                    PLRU and victims unchanged
miss on a line with an open miss                    answered from the stores, no replay
miss with all four miss entries open                answered from the stores, no replay
tag word with bad parity                            as a miss (the word counts as invalid), counted in
                                                    ``PARITY_ERRORS`` as in the base
==================================================  ===========================================================

A covered load that does not replay is answered 4 cycles after it is accepted, under the same conditions as a load
hit. It counts in ``LOADS`` and never in ``LOAD_MISSES``. A segment fault goes ahead of forwarding, so a load of an
unmapped segment faults as in the base.

Where forwarding meets other events
-----------------------------------

=============================================================  ==================================================
event in the covered load's S2 or S3 cycle                     outcome
=============================================================  ==================================================
the covering entry's credit returns and frees it               the load still takes its bytes. S2 registered
                                                               the select, and S3 reads the bytes from the entry,
                                                               which no store can rewrite before then (see
                                                               Pipeline of the final)
the covering store is in S3, or its merge write is in flight   it counts as queued (review case R1)
a refill beat writes a data chunk of the load's set            no effect, the load does not use the arrays
a tag write on the load's set (beat 0 victim clear, beat 3     the load replays, as every load of the set does
install, invalidation)                                         (review case R3), and compares again
an invalidation accepted before the load's S2 cycle            entries already written to the L2 are marked and
                                                               no longer forward. Unwritten entries still do
a segment remove                                               cannot meet a load, since a segment operation
                                                               drains the pipeline. Queued stores keep their GVA,
                                                               so a later load of the same GVA forwards from them
a write that changes ``MODE`` bit 2 (ECO revision)             the load acts on the bit as it stands in its S3
                                                               cycle (see Pipeline of the final)
``rst_n`` alone                                                the queue is emptied with the rest of the core
                                                               logic, so nothing is forwarded across it. In the
                                                               ECO revision it also sets ``MODE`` bit 2
``rst_mnt_n`` alone                                            no effect on forwarding or on ``MODE`` bit 2,
                                                               except that a write of ``MODE`` that the reset
                                                               abandons may not have been performed (interface
                                                               description, section Reset)
=============================================================  ==================================================

Forwarding adds no stall and no bypass besides these. The replay of a partly covered load, the replay on a tag
write and the rule that a load never joins an open miss (when it is not covered) are those of the base.

Pipeline of the final
---------------------

S2 builds, for each of the load's eight bytes, the vector of matching stores (the queue compare of the base with a
per-byte mask, plus the store in S3 at the tail position), and picks the youngest: the store in S3 first, then the
entries from the tail minus one back to the head. The pick is an OR prefix over the vector rotated by the tail
pointer. In a full queue the tail entry is the head, the oldest, and comes last. S2 registers the one-hot select of
each byte (8 by 8 bits) and one covered bit into S3. By then the store in S3 has entered the tail entry, so in S3
every byte is an AND-OR of the eight entries' data, selected by EA[3]. S3 ends in a 2:1 mux ahead of the response
register that takes the forwarded doubleword for a covered load and the way select otherwise. The entry data can't
change between S2 and S3. The only entry written at the end of S2 is the tail, and the store in S3 enters it only
when it was invalid at the start of that cycle. With all 8 entries valid at the start of the cycle the store
replays, even if a credit frees the head in that cycle, and the load in S2 is squashed with it (section Forwarding
rules, and the RTL assertion that a store enters a free slot). An entry freed by a credit in the load's S2 cycle
therefore keeps its data through S3. The covered bit also suppresses the replay causes that only a load using the
arrays has (overlap, open miss, full miss entries) and the miss allocation. In the base the mux is absent and its
area is left free next to the response registers.

The S2 part starts at flops (the S2 address register, the queue entries and the tail pointer) and ends at the select
flops, beside the tag path rather than after it. Its budget at SS is the queue compare of 70 bits with the byte
enables (about 0.35 ns), the rotate and find-first over 8 entries (about 0.15 ns), wire between the queue in the
south spine and the select flops (about 0.15 ns), and clock-to-output and setup (about 0.1 ns), so about 0.75 ns of
the 1.21 ns after uncertainty. The S3 part runs from the select and entry flops through an 8-way AND-OR and the 2:1
mux into the response register, about 0.4 ns with the wire to the north side of the spine. After placement the S2
part arrived at 0.97 ns (+212 ps of slack) and the S3 part at 0.61 ns (+572 ps), so the estimates were short by
about 0.2 ns each, mostly in wire and in the fan-out of the compare, and both parts still close with margin. The select flops and the
AND-OR are placed in the spine between the store queue and the response registers.

The drop was planned at about 8% of logic and adds no pins. Synthesis gives 37,016 standard cells for the final
against 35,573 for the base, 4.1% more (73 more flops), because the select is registered per byte rather than as
data and the mux is an AND-OR of flops.

In the ECO revision ``MODE`` bit 2 (forward disable) gates exactly one term, ``s3_covered`` in ``fantail_l1d``, the
covered bit that S2 registers from ``s2_covered``. It is the only way by which the covered result reaches S3, the
stage in which a load completes or replays. The rule is that every reader of ``s3_covered`` in the final's logic
reads ``s3_forward``, which is ``s3_covered`` AND NOT the bit, instead. These are all of its readers:

============================================  ======================================================================
reader                                        what the covered bit does there
============================================  ======================================================================
``load_replay``                               drops the replay causes of a load that uses the arrays (queued store,
                                              open miss on the line, all miss entries open)
``replay_wait_store``, ``replay_wait_miss``   sets up no wait when a covered load replays on a tag write
``load_forward_done``                         completes the load from the store queue
``load_allocate``                             keeps a covered load from allocating a miss
``load_data``                                 selects the forwarded doubleword instead of the way select
``rsp_data_next``                             lets a covered load that missed put ``load_data`` into the response
``a_forward_no_miss``                         asserts that a forwarded load allocates no miss
============================================  ======================================================================

``load_hit_done`` does not read the covered bit. It reads ``load_replay`` and the hit vector, so with the bit set a
covered load that finds no overlapping store left in S3 is handled as any other load that hits or misses. Two
assertions keep reading ``s3_covered`` itself, the one that only a mapped load is covered and the one that each
byte's select is one-hot, because they check what S2 registered, which the bit never changes.

With the bit set, S3 then sees exactly what it sees for a partly covered load: the load replays while an
overlapping entry is valid, waits for a credit, and completes from the arrays once no entry overlaps, which may mean
a miss. Gating only the factor in ``load_replay`` would not be enough. The replayed load would set up no wait and
replay every third cycle until the credit came, and a load whose covering entries were credited during its S2 cycle
would still be answered from the queue. Gating some readers and not others is worse. With ``load_replay`` ungated
and ``load_forward_done`` gated, a covered load that hits is answered from the arrays, which may not hold its
covering stores yet. With ``load_allocate`` ungated as well, one that misses is neither answered nor replayed, and
its ID is lost.

The byte select (``s2_forward_select``, ``s3_forward_select`` and ``forward_data``) is not gated, because it reaches
the response only through the ``load_data`` mux, and a load that replays is never answered. Because the bit is read
at this one point, a load acts on one value of it, the value in its S3 cycle, so a write that changes the bit
between the end of S2 and S3 does no harm. If S3 sees the bit clear, the load completes with the select registered
in S2, which never depended on the bit. If S3 sees it set, the registered select goes unused. A replayed load
compares again and decides again in its next S3 cycle. Gating the select as well would open a gap. A write that
clears the bit between the two stages would leave a load that took the cache's bytes and was not replayed, so it
would return the chunk as it was before its covering store (review case R33).

RTL freeze
----------

The base RTL is frozen as of commit 8f37af4, together with the outline of the section Outline and the pin order in
``flow/pin_order.txt``. The routed runs after it called for no RTL change: every miss they showed was mended in the
layout scripts. From here on the base RTL changes only by an ECO patch, and the final RTL drop is a patch on a copy.

Forward disable
===============

Forwarding waits on the proof of the ordering rules, so the final gains a switch that turns it off in the field,
``MODE`` bit 2 (forward disable). The bit is added after release by a change in metal only on the routed final,
and the result, the ECO revision, is signed off as ``fantail_l1d_final_eco1``. The base and the final as released
do not have it.

While the bit is set, a load that the final would answer from the store queue is replayed as a partly covered load
is. While it is clear, the ECO revision behaves exactly as the final. The bit resets to 1 with ``rst_n``, so
forwarding is off after every core reset until the maintenance side clears it, and a reset of the core domain alone
cannot turn back on a feature that was turned off. ``rst_mnt_n`` does not touch it. The bit changes only the cycle
in which a load is answered, never what it returns, so the interface description gives its effect at the ports in
cycles (section Forward disable) and the window in which a write of it is ordered freely against loads (section
Maintenance access during traffic). The bit changes in mid-traffic, so it is not static. It carries no timing
exception, and the pipeline model must take it as an input that may change in any cycle.

The cone
--------

The bit is one spare scan flop, and a few spare gates make its next state (reset, write, hold), its term in the
read data and the gated term. The cone reads these nets of the final's RTL:

=================================  ================  ===================================================
net                                module            meaning
=================================  ================  ===================================================
``rst``                            ``l1d_maint``     synchronized core reset, the top's ``rst``
``mode_write``                     ``l1d_maint``     a write to ``MODE`` is performed in this cycle
``write_data_held[2]``             ``l1d_maint``     bit 2 of the held write data
``address_held == ADDR_MODE``      ``l1d_maint``     the ``MODE`` select of the read data ``read_value``
``read_value[2]``                  ``l1d_maint``     bit 2 of the read data, into ``read_data_held[2]``
``s3_covered``                     ``fantail_l1d``   covered bit of the load in S3
=================================  ================  ===================================================

The flop loads 1 in reset, bit 2 of the write data when ``MODE`` is written, and holds its value otherwise. Its
value is ORed into bit 2 of the read data when ``MODE`` is addressed, where the final reads 0. At the top, every S3
reader of the covered bit takes it ANDed with the inverted flop. With ``mode_forward_disable`` for the flop in
``l1d_maint``, ``forward_disable`` for it at the top, ``s3_forward`` for the gated term and ``read_value_final`` for
the read data of the final::

   mode_forward_disable <= rst | (mode_write ? write_data_held[2] : mode_forward_disable)
   read_value[2]         = read_value_final[2] | ((address_held == ADDR_MODE) & mode_forward_disable)
   s3_forward            = s3_covered & ~forward_disable

``s3_forward`` takes the place of ``s3_covered`` at every reader that section Pipeline of the final lists.

Gates
~~~~~

ASAP7's scan flops have only an inverted output (QN), and the flop must hold the bit itself to stay equivalent to
the RTL register, so an inverter gives the bit. A spare cluster has no 2:1 mux. The final's netlist already builds
the write and hold terms of ``MODE`` bits 0 and 1 as one net each, with the hold term low in reset, so the next
state is built from them as

   mode_forward_disable <= (hold & mode_forward_disable) | ~(hold | write_data_held_n[2]) | rst

where ``hold`` is the netlist's hold term of ``MODE``, whose inverse is its write term ``mode_write``, and
``write_data_held_n[2]`` is the QN net of the held write data. A NOR2 gives the write term, an AO22 adds the hold
term (with the NOR2's output on both inputs of its second product) and an OR2 adds ``rst``. The read term is an
AO21 put in front of the D pin of ``read_data_held[2]``, with the bit and the ``MODE`` select in its product and
the net that drove that pin on its third input. The select is the inverse of the netlist's decode of
``address_held`` that the read-back of bit 1 uses, so the second inverter gives it. The readers of ``s3_covered``
already take the flop's QN net, so the gated term is an OR2 of that net and the bit, whose output is
``~s3_forward``. That makes seven gates of one cluster, two inverters, a NOR2, an AO22, an OR2, an AO21 and the
buffer that drives the bit towards the spine, and the OR2 of another cluster, with one more buffer between the two.

The OR2 drives only the functional loads of the QN net. The same net also feeds the scan input of the next flop in
the chain, and that pin must stay on the flop, since in shift the chain has to carry the flop's own value. A gate
there would force a 1 into the chain whenever the bit is set, which equivalence with ``scan_en`` held at 0 cannot
see. The change therefore takes the loads by query, as the loads of the net minus scan-input pins and minus any
buffer that feeds only scan inputs, and checks afterwards that the QN net drives the OR2 and scan inputs alone.
Synthesis keeps every register under its RTL name and does not merge equal registers, so exactly one flop carries
``s3_covered``. The change checks that too before it edits, and equivalence of its netlist with the patched RTL
holds the result.

Scan and clock
~~~~~~~~~~~~~~

The flop is a spare of release 1.2. That release clocks it from the ``clk`` tree, ties its scan enable to
``scan_en``, ties its D pin low and stitches it into one of chains 0 to 6 by placement, like every other flop. The
change connects only its D pin and its QN net, so the chains keep the lengths and order of release 1.2 and the clock
tree is untouched. The chain and position of the flop are those that release 1.2 gave it, and the change's run
record names them. The flop also keeps its own clock leaf. Moving it to the leaf of the ``s3_covered`` flop would
change the clock tree, which a change in metal only does not do, so sign-off times the skew that the tree of
release 1.2 gives. After shifting the bit holds shifted data like every register (section Modes and scan).

Placement and timing
~~~~~~~~~~~~~~~~~~~~

Four of the cone's inputs and its read term lie beside the maintenance registers at the east end (``mode_write``,
the hold term, ``rst``, ``write_data_held[2]`` and ``read_data_held[2]``), and only the OR2 belongs in the spine.
The change therefore takes the flop, its next-state gates, the read term and the first buffer from the cluster
nearest the middle of ``count_enable``, ``read_data_held[2]`` and ``write_data_held[2]``, the OR2 from the cluster
nearest the ``s3_covered`` flop, and a buffer from the cluster nearest the midpoint of the two to repeat the bit
over its run of about 250 um. In the routed final of release 1.2 these are the clusters ``way7_upper``,
``spine_west`` and ``way4_upper``. A single buffer over the whole run left a slew of 362 ps at the OR2 at SS,
against the limit of 320 ps, and the held write data's own inverter, an ``INVxp33``, took 543 ps to reach the
cluster, which is why the NOR2 reads the flop's QN net (an ``SDFHx4``) instead.

The gated term adds the path from the flop through the inverter, two buffers and the OR2 to the replay and response
logic. It starts at a ``clk`` flop like the ``s3_covered`` path it joins, and the change's run record gives its
routed slack next to that of the same endpoints in release 1.2. The next-state and read paths stay inside one
cluster and the maintenance registers beside it.

The gated term must meet one cycle, with no exception. Every S3 reader has to see the same value of the bit in the
same cycle, or a load could be replayed by one reader and answered by another. The argument that a load acts on one
value of the bit, and the window in the interface description, both rest on this. A false path, multicycle path or
case analysis on the bit is therefore wrong, and if timing ever forces the gated term to another stage, the RTL
patch, the window in the interface description and the tests change together with the script of that stage.

Two inputs of the cone are held fields of the maintenance crossing: ``write_data_held[2]`` for the next state and
``address_held`` for the read term. The bound on the held fields is a maximum delay of 1.25 ns, one ``clk`` period,
written from those registers as start points to every ``clk`` endpoint (section Clocks), so it covers the new
endpoints and no constraint is added. A bound below 2.5 ns is enough. The held fields stop changing no later than the
``clk_mnt`` edge that launches the request, and the first ``clk`` edge at which an access can use them ends the
access cycle, at least two ``clk`` periods after that launch (interface description, section Handshake). The paths
from ``mode_write``, ``rst`` and the bit carry no exception at all.

Speed grade of 1 GHz
====================

The speed grade ``fantail_l1d_final_1ghz`` is the shipping function laid out again for a 1.0 ns core clock, as a
new mask set for the same place in the core tile. Its RTL is that of the ECO revision, the final with ``MODE`` bit 2
(forward disable), which here is synthesized as ordinary logic with ``SEG_ENTRIES`` at 40. The base, the final and
the ECO revision stay released at 800 MHz and keep building as released.

Targets at 1.0 ns
-----------------

=========================  ======================================================  ================================
target                     value                                                   checked by
=========================  ======================================================  ================================
core clock                 1.0 ns at SS (0.63 V, 100 C), hold at SS and FF          sign-off ``slack``
                           (0.77 V, 0 C)
uncertainty                setup 40 ps, hold 8 ps                                  sign-off ``sdc``
on-chip variation          5% on cells and nets, 10% on the typical-only SRAM      sign-off ``sdc``
                           views
port delays                LSU 500 ps, L2 625 ps, maintenance 4.5 ns               sign-off ``sdc``, ``slack``
reset and crossing bounds  1.0 ns, one core period                                 sign-off ``constrained``,
                                                                                   ``crossings``
load hit                   at most 4 cycles (4 ns) pin to pin without contention   ``test=basic``
throughput                 access_rate_pct at least 99.5, 8 GB/s of 8-byte loads   ``test=workload``, sign-off goal
SLVT share                 at most 35% of cells                                    layout check
utilization                48% within a point, the final's target                  layout check
static IR drop             3% per rail (2% for the block), 5 mW per data SRAM      sign-off ``ir`` and its goal
                           and 2.5 mW per tag SRAM
signal layers              M1 to M7                                                sign-off ``routing``
die area                   at most 42,829 um²                                      sign-off goal, ``frozen``
=========================  ======================================================  ================================

The port delays are fixed times and are not scaled with the period, because the neighbours' clock-to-output,
buffers and boundary wire do not get faster with our clock. The LSU and L2 paths therefore lose the whole 250 ps
of the shorter cycle inside the block:

================  ===========  ============  =================================
interface         clock        input/output  left inside the block
================  ===========  ============  =================================
``lsu_*``         ``clk``      500 ps        1,000 - 500 - 40 = 460 ps
``l2_*``          ``clk``      625 ps        1,000 - 625 - 40 = 335 ps
``mnt_*``         ``clk_mnt``  4.5 ns        10,000 - 4,500 - 40 = 5,460 ps
================  ===========  ============  =================================

The final holds 48.6% of the free area (7,926 um² of cells in 16,324 um²), so the speed grade has only about 70 um²
of cell area to spend within the point. An SRAM is read in every cycle and its power scales with the clock, so the
IR analysis takes 100 mW for the 24 macros instead of 80 mW.

What stays
----------

The function, ``SEG_ENTRIES`` at 40, the outline (die 432.216 x 99.09 um), the pins and their order, the clocks
``clk`` and ``clk_mnt``, the modes ``func`` and ``shift`` and the port prefixes ``lsu_``, ``l2_`` and ``mnt_`` are
those of the ECO revision. ``clk_mnt`` and scan shift stay at 100 MHz. The SRAMs keep their rows and order, and the spare
cells are placed as in release 1.2, so that the speed grade can take a fix in metal too. Its sign-off configuration
holds the ports, pins, pin order and outline against the routed final of release 1.2, rebuilt from its commit. The
base layers are not held, since this is a new mask set.

Where the time goes
-------------------

At 800 MHz the final's worst setup at SS is +163.8 ps with 1.4% of its cells SLVT, so repair has had little to do.
With the same port times, the worst LSU and L2 input paths (+167 and +169 ps at 800 MHz) come to about -80 ps at
1.0 ns, and the worst output path (+214 ps, on the L2 port) to about -35 ps. We expect these classes of path to fail
first:

* the carry of the 32-bit maintenance counters
* ``l2_miss_ready`` into the miss unit's address register
* ``lsu_req_valid`` into the S1 segment registers
* the SRAM read into the way select and the load data
* clock-gate enables, because the gate sits early in the tree

We close them in this order. First come the placement of the port registers and of the spine logic, then Vt swaps
and sizing within the SLVT cap, then useful skew on registers off the port paths. The kit's Vt flavours share
footprints, so a swap costs no area. The RTL changes only where a path report shows that the flow can't close a
path, as a further patch on top of the ECO revision's. Such a patch keeps every port's behaviour cycle for cycle
(the 4-cycle hit and the timing of ready and credits), so the testbench passes unchanged. The classic case is an
input that enables a wide register, such as a valid or a ready. The register then loads in every cycle, and the
input qualifies only a valid bit or a select. No multicycle path is written inside ``clk`` and no target is
relaxed. Hold padding stays on short-path branches as in release 1.2, because padding every hold end once took the
final to 49.1%, outside the point.

The S2 budget at 1.0 ns
-----------------------

=============================================================  ========
item                                                           ns
=============================================================  ========
period                                                         1.000
setup uncertainty                                              -0.040
tag SRAM clock to output, 0.218 ns with 10% derate             -0.240
left for compare, hit vector and distribution                  0.720
=============================================================  ========

The estimates of section The S2 budget add up to about 0.75 ns, so on paper the stage has no margin left, and we
watch the tag block's comparators and the hit distribution from the first placement on.

Flow and sign-off
-----------------

The 800 MHz constraints and the clock report hold 1,250 ps as literals. The speed grade's constraints, settings
and own checks that depend on the period therefore live in files of its own, so the base's and the final's layouts
still come out byte for byte as released. Its flow spends no setup repair on ``scan_en`` at the core period, since
sign-off holds it low in ``func`` and times it at 10 ns in ``shift``. Hold on the chains is still repaired. The
testbench reports ``load_gbps`` at 800 MHz, so the speed grade's figure is derived from its access rate and period,
as access_rate_pct / 100 x 8 bytes x 1 GHz. New logic that the testbench leaves untested gets its tests in an extra
bench of the speed grade's own, and the testbench itself is not edited. Equivalence holds the routed netlist to the
speed grade's RTL, and CI proves its placed netlist equal to that RTL too.

Derivative with 256-bit data SRAMs
==================================

The derivative ``fantail_l1d_final_w256`` builds the shipping function with the kit's ``fakeram7_256x256``, a macro
of 256 words by 256 bits that holds a whole data way, so the data array is eight macros instead of sixteen. Its RTL
is that of the ECO revision (the final with forward disable, ``SEG_ENTRIES`` at 40) with one further patch that
changes only the data ways and the array's write path. The clocks, the modes, the ports and their prefixes, the tag
SRAMs and the pipeline are those of the ECO revision, and a load hit still takes 4 cycles pin to pin. It runs at
800 MHz in a strip of the final's width between the same neighbours. The released configurations keep building as
released.

Word layout
-----------

Way *N* is one macro. Its row holds one word of two chunks of one line, so the chunk's bit 1 joins the set in the
row address:

==============  ==================================================
item            value
==============  ==================================================
row address     {EA[12:6], EA[5]}, 256 rows
bits 127:0      chunk 0 or 2 of the line (EA[4] = 0)
bits 255:128    chunk 1 or 3 of the line (EA[4] = 1)
write           always the whole word, since the macro has no mask
==============  ==================================================

A lookup reads one word in every way, as it reads the eight tags, and each way selects its chunk by EA[4] ahead
of the merge and the capture, where the final selects between its even and its odd SRAM. Every access therefore
reads 256 bits a way, and every write of the array is a whole word: a refill writes a pair of beats, and a store hit
writes its merged chunk together with the other chunk of its word.

Store hits and the merge word
-----------------------------

A store's merge write needs the other chunk of its word, and the hit is known only at the end of S2. Each way
therefore captures its whole word in S2, in word order, with the store's bytes merged into the half that EA[4]
names. The captured word is 256 flops in two clock-gated halves: the half that holds the request's chunk loads on
every access, and the other half only for a store. For a load the other half keeps stale data, which nothing reads.
The captured word holds a request's data only in its S3 cycle and loads again for the next access, while the merge
write comes a cycle later. At the end of S3 the hit way's whole word therefore goes into the merge register, with
its set, its row and its way, so the way-select OR chain and the merge register are 256 bits wide. In S3 the
load's chunk is taken from the chain by EA[4] ahead of the doubleword select. The merge write in the next array
cycle writes the merge register, and the merge-write bypass reads it.

Taking the word from the capture registers at write time instead would lose data. For example, store A is accepted
in cycle 10 to set 9 chunk 0 and hits way 3, and store B is accepted in cycle 11 to set 5 chunk 2. At the end of
cycle 13, A's S3 cycle, every way's capture register loads its part of set 5's word for B, so a write in cycle 14
taken from way 3's registers would put set 5's chunk 3 into bits 255:128 of set 9's row.

S2 takes the newest copy of its whole word. In each way, in this order:

1. the word captured for the store in S3 that hit this way, when it writes the same row (same set and EA[5])
2. the merge word being written to this way and row
3. the word read from the SRAM

The store's bytes then go into the chunk's half. Stores to both chunks of one word in consecutive cycles, and
back-to-back store hits to one way, therefore both end with the newest data in both halves. The load rule stays as
in the final: a load that overlaps the store in S3 or a merge in flight (same chunk GVA and a byte of its
doubleword) is replayed. A load of the other chunk of a word being merged takes its word through the same select
as a store, and gets the value that the SRAM holds, since a merge leaves the other chunk of its word unchanged.

Word-order capture keeps each way's logic to one 256-bit select, the byte merge and the chain. The first layout of
the derivative captured a chunk and the other chunk in separate registers, with chunk selects on the SRAM word, the
merge word and the S3 store's registers, and a pair of ways then did not fit its channel.

Refill
------

The four beats of a refill arrive in chunk order into the refill buffer. Beats 0 and 1 are written as one word once
beat 1 is in the buffer, and beats 2 and 3 once beat 3 is, so a refill takes two array cycles instead of four. A word
write takes the place of a beat in the array arbitration, after the merge write of a store hit and ahead of an
invalidation's tag write. Only a complete pair holds the arrays, so reads go on while an even beat waits alone. The
first word write clears the victim's tag, and the second writes the new tag, touches the pseudo-LRU and closes the
miss entry. A no-install refill writes nothing, but each of its pairs still takes its array cycle, as each beat of
the final does. The install decision is taken again at each word.

The first write of a refill now comes a cycle later than the final's first beat, so the buffer must hold one more
beat than the final's. A ready pair waits behind at most three merge writes, which come from requests that were
already in S1 to S3 when the pair became ready, since no request is dispatched while a pair waits. Meanwhile the L2
can deliver three more beats, the rest of the refill and the first beat of the next one. For example, with merges
in cycles 22 to 24, refill A's beats arriving in cycles 20 to 23 and refill B's beat 0 in cycle 24, A's first pair,
ready in cycle 22, is written in cycle 25, and in cycle 24 the buffer takes its fifth beat. The buffer therefore
holds five beats. Its assertion checks that a beat is never accepted while five beats wait and none leaves.

A load that waits for a miss is answered from the word write that carries its chunk, in that write's array cycle
and down S2 and S3 as the final's fill answer, so the answer again never meets a hit in the response register. A
load that waits for chunk 1 or 3 is answered as in the final. One that waits for chunk 0 or 2 is answered a cycle
later when the beats come back to back, and later still when the L2 leaves a gap before the odd beat. The interface
description gives the changes at the ports.

Throughput
----------

A merge write still takes one array cycle, and a refill now takes two. The testbench's access_rate_pct counts four
array cycles for each refill, so on the derivative it could exceed 100 and could not show a lost cycle. In the
final's workload window (6,000 cycles, 4,363 accepted, 272 beats, 1,364 store hits), a derivative that used every
free cycle would print up to 103.1, and one that lost up to 157 cycles would still print 99.5 or more. The
derivative's workload therefore also prints word_access_rate_pct, with the refill counted as the word writes that it
takes,

   word_access_rate_pct = 100 x *A* / (*N* - *R* / 2 - *M*),

over the same window, and both figures must be at least 99.5. A design that blocked reads while a lone even beat
waits would give back about two cycles per refill and fall to about 97.

Area and outline
----------------

The derivative adds about 1,024 capture flops with their clock gates, 128 more bits of merge register and way-select
chain, the 256-bit newest-copy select in each way and the larger refill buffer. The plan puts that at 750 to 1,100 um² of
cells on the final's 7,926 um², while the data macros take 22,344 um² instead of 22,472. Synthesis of the frozen
RTL gives 41,181 cells and 6,724 um² of standard cells, 708 um² more than the ECO revision's. The tile fixes the block's
width and not its height, so the derivative keeps the die's width (432.216 um), the pin sides, the pin order and the
x positions of the north and south pins, and its height comes from its own routed cell area at 48% of the free core
area. The first estimate is 103 to 104.5 um of die height (about 44,500 to 45,200 um² of die). The outline is computed
from the first routed derivative and frozen with its RTL, and then joins its limits as a goal on the die area.
Frozen, it is 373 rows: core 430.056 x 100.71 um, die 432.216 x 102.87 um (44,462 um²), which the flow description
derives in its section Outline of the derivative.

Floorplan
---------

The macro row keeps its order: ways 0 to 3 west of the tag spine and ways 4 to 7 east of it, ways 0 and 7
outermost. The spine keeps its width and contents. Each data macro brings 523 signal pins on one 84 um edge,
against 267 on a 256x128, so pin access rather than cell area sizes the way channels. Ways face each other in pairs
(way 0 mirrored with way 1, way 2 with way 3, and so on), each pair across one channel that holds both ways' newest-copy
select, merge and capture registers and takes about 1,050 M4 pin wires. Eight macros of 33.25 um in
the 316 um that the ways take in the final leave about 50 um for the four channels and the gaps. The refill and
merge write data and the way-select chain run along the strip as 256 bits, where the final runs 128.

Power
-----

The IR analysis takes each ``fakeram7_256x256`` at 8 mW and each ``fakeram7_128x64`` at 2 mW. That is the
requirements' 4 mW per 256x128 at the same power per bit, so the data array's total is unchanged while each macro's
share doubles. Static IR drop stays within 3% per rail, the block's share 2%, with M5 straps over each macro picking
up its M4 supplies.

Targets of the derivative
-------------------------

=========================  ======================================================  ================================
target                     value                                                   checked by
=========================  ======================================================  ================================
core clock                 1.25 ns at SS (0.63 V, 100 C), hold at SS and FF        sign-off ``slack``
uncertainty, variation     as the final's                                          sign-off ``sdc``
port delays                LSU 500 ps, L2 625 ps, maintenance 4.5 ns               sign-off ``sdc``, ``slack``
load hit                   4 cycles pin to pin without contention                  ``test=basic``
throughput                 access_rate_pct and word_access_rate_pct at least       ``test=workload``, sign-off goals
                           99.5
SLVT share                 at most 35% of cells                                    layout check
utilization                48% within a point                                      layout check
die width                  432.216 um, the final's                                 layout check
pins                       the final's sides and order, the final's x on the       sign-off ``frozen``, layout check
                           north and south edges
static IR drop             3% per rail (2% for the block), 8 mW per data SRAM      sign-off ``ir`` and its goal
                           and 2 mW per tag SRAM
signal layers              M1 to M7                                                sign-off ``routing``
spare cells                45 clusters within about 20 um of every logic cell      layout check
cells                      at most 77,000                                          sign-off ``size``
=========================  ======================================================  ================================

Verification
------------

The locked testbench, with the final's and the ECO revision's bench patches, runs on the derivative unchanged with
the released reference model. The derivative's own bench patch only adds to it, within the same twelve runs. It adds
back-to-back store hits to different sets of one way followed by stores to both chunks of one word, with every chunk
loaded and checked, three merges ahead of a ready pair with the next refill's beats back to back and the buffer's
assertion on, and the word figure in the workload, whose run fails when the figure is under 99.5. A fault planted
in the derivative's configuration stops reads when an odd beat arrives while its even beat waits alone, and must
fail that run and the word figure's goal, while access_rate_pct still passes. The pipeline model of the protocol models description
adds the word write, capture registers that load on every access, stores to both chunks of one word in consecutive
cycles, back-to-back store hits to one way, a beat pair and a merge to one set, and the buffer's depth as a
parameter.

Targets
=======

==============================  ==================================================  ==================================
target                          value                                               checked by
==============================  ==================================================  ==================================
core clock                      800 MHz at SS (0.63 V, 100 C), hold at SS and FF    sign-off ``slack``
maintenance clock               100 MHz, asynchronous to ``clk``                    sign-off ``slack``, ``crossings``
scan shift                      100 MHz, both clocks                                sign-off ``slack`` in ``shift``
uncertainty                     setup 40 ps, hold 8 ps                              sign-off ``sdc``
on-chip variation               5%, 10% on the SRAMs                                sign-off ``sdc``
port delays                     LSU 500 ps, L2 625 ps, maintenance 4.5 ns           sign-off ``sdc``, ``slack``
load hit                        4 cycles pin to pin without contention              ``test=basic``
throughput                      access_rate_pct at least 99.5                       ``test=workload``, sign-off goal
SLVT share                      at most 35% of cells                                layout check
utilization                     48% final, about 44% base                           layout check
outline                         strip of about 4:1, both revisions in one outline   layout check, sign-off ``frozen``
pin sides                       LSU north, L2 south, the rest east                  layout check
signal layers                   M1 to M7                                            sign-off ``routing``
static IR drop                  3% per rail (2% for the block)                      sign-off ``ir`` and its goal
modes                           func and shift, full scan, clock gating             scan shift simulation, sign-off
cells                           35,573 base, 37,016 final (corrected plan)          synthesis counts
==============================  ==================================================  ==================================

The measured figures, with the run that gave each, are kept in the README and in the run records.

Every target holds for both revisions, and none is relaxed for either.

The 1 GHz speed grade has targets of its own, given in section Speed grade of 1 GHz.

The derivative with 256-bit data SRAMs has targets of its own, given in section Derivative with 256-bit data SRAMs.
