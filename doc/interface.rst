======================
Fantail-L1D interface
======================

Fantail-L1D talks to three neighbours. The core's load-store unit (LSU) sends loads, stores and segment operations
on the north edge and gets one response for each. The L2 slice on the south edge serves line misses, takes the
store-through writes and sends invalidations. A maintenance master on the east edge reads and writes a small
register file. The LSU and L2 ports run on ``clk`` (800 MHz), the maintenance port on ``clk_mnt`` (100 MHz,
asynchronous to ``clk``).

Every input is sampled on the rising edge of its clock, and every output is driven straight from a register, so
there is no combinational path from an input pin to an output pin. The pin timing budgets are given in the
specification, section Clocks. The module is ``fantail_l1d`` with one parameter, ``SEG_ENTRIES`` (40).

Ports
=====

Clocks, resets and scan
-----------------------

=============  ===  =====  =======  ===================================================================
port           dir  width  clock    meaning
=============  ===  =====  =======  ===================================================================
``clk``        in   1               core clock, 800 MHz
``rst_n``      in   1      clk      core-domain reset, active low, may be asserted asynchronously
``clk_mnt``    in   1               maintenance clock, 100 MHz, asynchronous to ``clk``
``rst_mnt_n``  in   1      clk_mnt  maintenance-domain reset, active low, may be asserted asynchronously
``scan_en``    in   1      both     scan shift enable, low in functional operation
``scan_in``    in   8      both     scan chain inputs, one per chain
``scan_out``   out  8      both     scan chain outputs, one per chain
=============  ===  =====  =======  ===================================================================

LSU port
--------

=================  ===  =====  ======  ==============================================================
port               dir  width  clock   meaning
=================  ===  =====  ======  ==============================================================
``lsu_req_valid``  in   1      clk     a request is offered
``lsu_req_ready``  out  1      clk     the block takes a request offered in this cycle
``lsu_req_op``     in   2      clk     0 load, 1 store, 2 segment insert, 3 segment remove
``lsu_req_id``     in   4      clk     request ID, returned with the response
``lsu_req_addr``   in   64     clk     effective address (EA)
``lsu_req_wdata``  in   128    clk     store data of the chunk, or the insert's GSID and shared flag
``lsu_req_be``     in   16     clk     byte enables of the chunk (stores only)
``lsu_rsp_valid``  out  1      clk     a response is on the pins
``lsu_rsp_id``     out  4      clk     ID of the request answered
``lsu_rsp_data``   out  64     clk     load data, 0 for every other response
``lsu_rsp_fault``  out  2      clk     fault code (see Fault codes)
=================  ===  =====  ======  ==============================================================

L2 port
-------

==================  ===  =====  ======  =============================================================
port                dir  width  clock   meaning
==================  ===  =====  ======  =============================================================
``l2_miss_valid``   out  1      clk     a line miss is offered
``l2_miss_ready``   in   1      clk     the L2 takes the miss offered in this cycle
``l2_miss_id``      out  2      clk     miss entry number, 0 to 3
``l2_miss_addr``    out  68     clk     line address, GVA[73:6]
``l2_fill_valid``   in   1      clk     a refill beat is on the pins
``l2_fill_id``      in   2      clk     miss entry that the beat belongs to
``l2_fill_data``    in   128    clk     one 16-byte chunk of the line
``l2_st_valid``     out  1      clk     a store-through write is on the pins
``l2_st_addr``      out  70     clk     chunk address, GVA[73:4]
``l2_st_data``      out  128    clk     store data of the chunk
``l2_st_be``        out  16     clk     byte enables of the chunk
``l2_st_credit``    in   1      clk     one-cycle pulse, returns one store credit
``l2_inv_valid``    in   1      clk     an invalidation is offered
``l2_inv_ready``    out  1      clk     the block takes the invalidation offered in this cycle
``l2_inv_addr``     in   68     clk     line address, GVA[73:6]
``l2_inv_ack``      out  1      clk     one-cycle pulse, one per accepted invalidation
==================  ===  =====  ======  =============================================================

Maintenance port
----------------

=============  ===  =====  =======  ========================================================
port           dir  width  clock    meaning
=============  ===  =====  =======  ========================================================
``mnt_req``    in   1      clk_mnt  request, four-phase
``mnt_we``     in   1      clk_mnt  1 for a write, 0 for a read
``mnt_addr``   in   8      clk_mnt  register number (see Maintenance registers)
``mnt_wdata``  in   32     clk_mnt  write data
``mnt_ack``    out  1      clk_mnt  acknowledge, four-phase
``mnt_rdata``  out  32     clk_mnt  read data, valid while ``mnt_ack`` is high after a read
=============  ===  =====  =======  ========================================================

Payload signals (addresses, data, IDs, byte enables, fault codes) carry meaning only in a cycle in which their
valid, request or acknowledge signal is high. Elsewhere their values are free and must be ignored.

Addresses
=========

The LSU works with 64-bit effective addresses. The segment buffer maps the segment number of an EA to a 46-bit
global segment ID (GSID), and the global virtual address (GVA) that the cache and the L2 use is the GSID followed by
the offset. Bytes are little-endian throughout. Byte *i* of a chunk (the byte at chunk address times 16 plus *i*) is
on bits 8i+7:8i of every 128-bit bus, and byte *i* of a doubleword is on bits 8i+7:8i of ``lsu_rsp_data``.

==================  ===============================  ======================================================
field               bits                             use
==================  ===============================  ======================================================
segment number      EA[63:28]                        looked up in the segment buffer
offset              EA[27:0]                         passed into the GVA unchanged
GVA                 {GSID[45:0], EA[27:0]}           74 bits, the address the cache and the L2 know
line address        GVA[73:6]                        ``l2_miss_addr``, ``l2_inv_addr``
chunk address       GVA[73:4]                        ``l2_st_addr``, the unit of stores
set index           EA[12:6]                         128 sets, so lines 8 KB apart share a set
chunk               EA[5:4]                          chunk within the line, refill beat number
doubleword          EA[3]                            doubleword within the chunk, for loads
==================  ===============================  ======================================================

For example, with segment number 0x1 mapped to GSID 0x2A, the load at EA 0x0000_0000_1000_2468 reads GVA
0x2_A000_2468. It lies in set 0x11, chunk 2 and doubleword 1 of the line with line address GVA[73:6] = 0xA80_0091.

LSU port
========

Requests
--------

A request is transferred in a cycle in which ``lsu_req_valid`` and ``lsu_req_ready`` are both high. The block drives
``lsu_req_ready`` from a register and may lower it in any cycle. The LSU may offer a request whether ready is high
or not, and it may change or withdraw a request that has not been taken. Ready is low while the core domain is in
reset, including the tag sweep after it, while a segment operation drains the pipeline and writes its entry, and
while requests are being replayed (see the specification, section Replay).

The fields that each operation uses:

=========  ========================  ====================================  ==========================
op         name                      ``lsu_req_addr``                      ``lsu_req_wdata``, ``_be``
=========  ========================  ====================================  ==========================
0          load                      EA[63:3] names the doubleword         ignored
1          store                     EA[63:4] names the chunk              data and byte enables
2          segment insert            EA[63:28] is the segment number       GSID in 45:0, shared in 46
3          segment remove            EA[63:28] is the segment number       ignored
=========  ========================  ====================================  ==========================

Address bits below the named unit are ignored (EA[2:0] for a load, EA[3:0] for a store, EA[27:0] for a segment
operation), as are ``lsu_req_wdata`` bits 127:47 of an insert. A store with no byte enabled is legal, is handled
like any other store and writes nothing.

Responses
---------

Every accepted request gets exactly one response, which carries its ID. There is no back-pressure on responses, so
the LSU must take one in every cycle in which ``lsu_rsp_valid`` is high. Responses may leave in a different order
from the requests. For example, a load that misses is answered when its refill arrives, while later hits are
answered on time. The LSU never has two requests outstanding with the same ID. An ID is free again in the cycle
after its response, so at most 16 requests are outstanding.

========================  ==================  ================  ============================================
request                   ``lsu_rsp_fault``   ``lsu_rsp_data``  effect
========================  ==================  ================  ============================================
load, segment mapped      0                   the doubleword    none beyond the cache
store, segment mapped     0                   0                 queued for the L2, merged into a hit line
load or store, unmapped   1                   0                 none, no cache or L2 activity
insert                    0, 2 or 3           0                 entry written on 0, nothing changed otherwise
remove                    0 or 1              0                 entry removed on 0, nothing changed on 1
========================  ==================  ================  ============================================

Latency
-------

A load that hits is answered exactly 4 cycles after it is accepted (accepted in cycle 0, ``lsu_rsp_valid`` high in
cycle 4). This holds whenever the load is not replayed, no earlier request is still waiting for the arrays when it
is accepted, and no array operation of higher priority (a store-hit merge write, a refill beat or an invalidation)
takes the arrays in the cycle after it is accepted. A request waiting behind a replayed one is answered after it,
later than 4 cycles. In particular, a stream
of load hits, one per cycle, with no stores, refills or invalidations in flight, is answered one per cycle, each 4
cycles after its acceptance. Stores, and loads or stores that fault, are answered under the same conditions with the
same latency. A store is answered when it enters the store queue, before the L2 has performed it.

A load that misses is answered 4 cycles after the refill beat that carries its chunk (beat in cycle *b*,
``lsu_rsp_valid`` high in cycle *b* + 4) when no operation of higher priority takes the arrays, and later otherwise.
A segment operation is answered once it has written its entry (or found its fault), after every older request has
passed the pipeline, so its latency is not fixed.

A load or store that is replayed for a queued store, a full store queue or an open miss on its line waits until
that cause has gone and is then dispatched again (see the specification, section Replay). The cause ends in the
cycle of one pin event:

=================================  ========  ===============================================================
cause                              requests  the wait ends in the cycle of
=================================  ========  ===============================================================
overlap with a queued store        loads     the ``l2_st_credit`` pulse that frees that store
all 8 store-queue entries in use   stores    the first ``l2_st_credit`` pulse after the store is accepted
open miss on the line              loads     the last refill beat of that miss
=================================  ========  ===============================================================

A request accepted in cycle *a* whose wait ends in cycle *c*, with *c* no earlier than *a* + 2, is answered in
cycle *c* + 5. This holds when it waits for one store or one miss, when no merge write, invalidation or beat of
another refill takes the arrays in cycles *c* + 1 to *c* + 4, and, for an open miss, when the first beat of that
refill comes in cycle *a* + 2 or later. A credit in cycle *a* + 1 or earlier frees the entry before the request
needs it, so the request is not replayed and is answered in cycle *a* + 4. For example, a load accepted in cycle 10
that overlaps a store whose credit comes in cycle 16 is answered in cycle 21, and with the credit in cycle 11 it is
answered in cycle 14. The answer therefore does not depend on how long the wait was.

The collision rules below count cycles from a request's acceptance or from the end of its wait. A request accepted
in cycle *a* is in S3, the stage in which it completes or replays, in cycle *a* + 3 when it goes through without
waiting. A request whose wait ends in cycle *c* is in S3 again in cycle *c* + 4. A store's ``l2_st_credit`` pulse in
cycle *c* frees its queue entry at the end of cycle *c* + 1:

======  =========  ==============================================  =============================================
stage   cycle      a load accepted in cycle *a*                    sees a store credited in cycle *c*
======  =========  ==============================================  =============================================
S0      *a*        on the pins, written into the request buffer
S1      *a* + 1    segment lookup, SRAM address
S2      *a* + 2    tag compare, store-queue compare                as queued while *a* + 2 <= *c* + 1
S3      *a* + 3    completion or replay                            as queued while *a* + 3 <= *c* + 1
(pins)  *a* + 4    response
======  =========  ==============================================  =============================================

For example, a load accepted in cycle 10 is in S3 in cycle 13 and still replays on a store credited in cycle 12,
while a credit in cycle 11 has freed the entry by then.

Loads
-----

A load returns the aligned doubleword that EA[63:3] names. When its segment number is mapped, the load hits or
misses the cache. A miss allocates one of four miss entries and sends a miss request to the L2, and the load is
answered from the refill. Whether the line is then installed depends on the rules in the section Collisions and on
``MODE`` bit 1. The data returned follow the section What a load returns.

Stores
------

A store writes the bytes of ``lsu_req_be`` into the chunk that EA[63:4] names. It enters the 8-entry store queue and
is answered, and the queue sends it to the L2. A store that hits also updates the cached chunk. A store that misses
does not allocate a line.

Segment operations
------------------

An insert maps segment number EA[63:28] to GSID ``lsu_req_wdata[45:0]``, marked shared when ``lsu_req_wdata[46]`` is
set. It is checked against every resident entry in this order:

1. If the segment number is already resident, the insert faults with code 2.
2. Otherwise, if another resident entry maps the same GSID, the insert faults with code 3, unless both that entry
   and the new one are shared. The check covers every resident entry, including the one that a replacement (item 3)
   would overwrite.
3. Otherwise the insert writes the lowest-numbered free entry, or, when all ``SEG_ENTRIES`` entries are in use, the
   entry at the replacement pointer, and answers with fault 0. The pointer is 0 after reset and advances by one
   (wrapping at ``SEG_ENTRIES``) after each such replacement, and only then.

A remove takes out the entry with segment number EA[63:28] and answers with fault 0. When there is no such entry it
answers with fault 1. A faulting insert or remove changes nothing.

With no removes, the inserts after a reset fill entries 0, 1, 2 and so on, so the testbench can tell which segment a
replacement evicts. Removing a segment leaves its lines in the cache, because they are tagged by GVA. A later insert
that maps any segment number to the same GSID will hit them.

Fault codes
-----------

====  =========================  ================================================================
code  name                       raised by
====  =========================  ================================================================
0     none
1     segment miss               a load or store whose segment number is not mapped, a remove of
                                 a segment number that is not mapped
2     duplicate segment number   an insert of a segment number that is already mapped
3     GSID conflict              an insert of a GSID that another entry maps, unless both are shared
====  =========================  ================================================================

L2 port
=======

Miss requests
-------------

A miss request is transferred in a cycle in which ``l2_miss_valid`` and ``l2_miss_ready`` are both high. Once the
block raises ``l2_miss_valid``, it holds it together with ``l2_miss_id`` and ``l2_miss_addr`` until the transfer.
The ID is the miss entry number. An entry is open from its allocation until the last beat of its refill and is not
reused before that, so the L2 never sees a second miss with an ID whose refill has not ended. The block never has
two open misses on one line.

Refills
-------

The L2 answers every accepted miss with exactly four beats in chunk order 0, 1, 2, 3. Each beat is one cycle with
``l2_fill_valid`` high, the miss's ID on ``l2_fill_id`` and chunk *k* of the line on ``l2_fill_data`` in beat *k*.
Idle cycles may separate the beats, but the beats of two refills are never interleaved. The first beat may come at
the earliest in the cycle after the miss transfer. The block takes every beat, so there is no ready.

Store-through writes
--------------------

Each store-through write is one cycle with ``l2_st_valid`` high, carrying the chunk address, data and byte enables
of one queued store. Writes leave in the order in which the stores were accepted from the LSU, at most one per
cycle, and only while the block holds a credit. The block has 4 credits after reset and spends one per write.

The L2 must perform the writes and return the credits in the order in which it received them, one ``l2_st_credit``
pulse per write, at the earliest in the cycle after that write. A credit tells the block that the write is performed
in the L2, and it frees the oldest written entry of the store queue. The L2 never returns more credits than there
are writes outstanding.

Invalidations
-------------

An invalidation is transferred in a cycle in which ``l2_inv_valid`` and ``l2_inv_ready`` are both high. The block
looks the line up. If it is present, the block clears its tag. If it matches an open miss, the block marks that miss
so that its refill is not installed. Then the block pulses ``l2_inv_ack`` for one cycle. The acknowledges come in
the order in which the invalidations were accepted, one for each, whether the line was present or not. The block
takes one invalidation at a time, so ``l2_inv_ready`` stays low from an acceptance until its acknowledge, and may be
high again in the cycle of the acknowledge. It acknowledges every invalidation without waiting for a refill beat or
a credit, so the L2 may hold a refill or a credit back until an invalidation it has sent is acknowledged. Once an
acknowledge has been sent, no load accepted in a later cycle returns data from before the write that caused the
invalidation (see Collisions for the case of an open miss). A load accepted in the cycle of the acknowledge counts
as accepted before it.

What the L2 must do
-------------------

The L2 is the point at which the chip orders writes to memory. The block relies on these rules:

* Send a refill only for an accepted miss, and answer each accepted miss with one refill.
* Fill each refill with the line as the L2 holds it at some moment after accepting the miss.
* Perform the store-through writes in the order received, and return their credits in that order.
* After another agent's write changes a line, send an invalidation of that line. The block accepts invalidations of
  lines it does not hold.
* Send every refill and return every credit without waiting for a later miss or store from the block.
* Reset its side of the link with ``rst_n`` (see Reset).

What a load returns
===================

The L2 holds the memory. A byte's writes are ordered as the L2 performs them (this block's stores at some point
between their write on the port and their credit, other agents' writes when they happen), followed by this block's
stores that the L2 has not yet performed, in the order they were accepted. A load returns, for each byte, the value of the last of these writes that it observes. A
load observes:

* every store accepted before the load, and none accepted after it
* every write of another agent whose invalidation was acknowledged before the load was accepted
* possibly, writes of other agents whose invalidation had not been acknowledged when the load was accepted

Two loads of one byte never observe its writes out of order, so a younger load never returns an older value than an
older load has returned. A byte that no write has touched returns the value that the L2 held at reset.

Maintenance port
================

Handshake
---------

The master raises ``mnt_req`` with ``mnt_we``, ``mnt_addr`` and ``mnt_wdata`` set, and holds all four steady. The
block performs the access exactly once in the ``clk`` domain and raises ``mnt_ack``. For a read, in the cycle in
which ``mnt_ack`` rises, ``mnt_rdata`` takes the value that the access read, and it keeps that value until the next
read is acknowledged. A write leaves it unchanged. The master holds ``mnt_req`` high until ``mnt_ack`` rises, then
lowers ``mnt_req``, the block lowers ``mnt_ack``, and only after that may the master raise ``mnt_req`` again. With
the core domain out of reset, ``mnt_ack`` rises within 10 ``clk_mnt`` cycles after ``mnt_req`` rises, and falls
within 10 cycles after ``mnt_req`` falls. During a core-domain reset the request waits, as the section Reset
describes.

The request takes this path through the block:

====  ===========  ============================================================================================
step  clock        action
====  ===========  ============================================================================================
1     ``clk_mnt``  the pin register captures ``mnt_req``, and the held fields take ``mnt_we``, ``mnt_addr`` and
                   ``mnt_wdata`` at the same edge and stop following the pins
2     ``clk_mnt``  one cycle later the launch register rises
3     ``clk``      a two-flop synchronizer takes the launched request into the core domain
4     ``clk``      the access, in the cycle after the synchronizer's second flop rises, once the core domain is
                   out of reset. A written register holds its new value from the end of this cycle
5     ``clk_mnt``  the acknowledge returns through a two-flop synchronizer and raises the ``mnt_ack`` register
====  ===========  ============================================================================================

The held fields load from the pins only at a ``clk_mnt`` edge at which the ``mnt_req`` pin register and the launch
register were both low. They therefore keep the master's values from the edge that first captures ``mnt_req`` high
until the master has lowered ``mnt_req`` and the launch register has fallen.

Counting from the ``clk_mnt`` edge that first captures ``mnt_req`` high, the launch register rises 10 ns later. The
synchronizer's first flop takes it at a later ``clk`` edge and its second flop one ``clk`` period after that, so the
access cycle begins at least 11.25 ns after that edge and a written register changes no earlier than 12.5 ns after
it. The access cycle ends more than 20 ns (two ``clk_mnt`` periods) before the ``clk_mnt`` edge at which ``mnt_ack``
rises. Its order against LSU and L2 traffic is free within that window. Maintenance accesses never stall the LSU or
L2 ports.

Maintenance registers
---------------------

Registers are word-addressed by ``mnt_addr``. Addresses not listed read 0 and ignore writes, and are acknowledged
like any other. Every register is reset by the core reset (``rst_n``), not by ``rst_mnt_n``.

=======  ===================  ======  ===============  ================================================
address  name                 access  reset            contents
=======  ===================  ======  ===============  ================================================
0x00     ``CONFIG``           RO      see below        sizes of the block
0x01     ``MODE``             RW      0x00000001,      counter enable, allocation disable and forward
                                      ECO 0x00000005   disable
0x02     ``FAULT_STATUS``     RW      0x00000000       first fault since clear, fault count
0x03     ``FAULT_ADDR_LO``    RO      0x00000000       EA[31:0] of the first fault since clear
0x04     ``FAULT_ADDR_HI``    RO      0x00000000       EA[63:32] of the first fault since clear
0x08     ``LOADS``            RW      0x00000000       loads answered without a fault
0x09     ``LOAD_MISSES``      RW      0x00000000       loads that allocated a miss entry
0x0A     ``STORES``           RW      0x00000000       stores answered without a fault
0x0B     ``STORE_HITS``       RW      0x00000000       stores that hit
0x0C     ``REPLAYS``          RW      0x00000000       replay events
0x0D     ``INVALIDATIONS``    RW      0x00000000       invalidations that found their line present
0x0E     ``PARITY_ERRORS``    RW      0x00000000       lookups that read a tag word with bad parity
=======  ===================  ======  ===============  ================================================

``CONFIG`` fields (0x04080828 with ``SEG_ENTRIES`` = 40, the built value):

=====  ============================
bits   contents
=====  ============================
7:0    ``SEG_ENTRIES``
15:8   8, ways
23:16  8, store-queue entries
31:24  4, miss entries
=====  ============================

``MODE`` fields (bits 31:3 read 0, writes to them are ignored):

====  ==================  =====  ============================================================
bit   name                reset  meaning
====  ==================  =====  ============================================================
0     counters enable     1      the seven counters count events while set
1     allocate disable    0      every miss allocated while set is not installed
2     forward disable     1      no load is answered from the store queue while set (ECO
                                 revision only, see Forward disable)
====  ==================  =====  ============================================================

Bit 2 exists only in the ECO revision of the final. In the base and in the final as released it reads 0 and
ignores writes, and ``MODE`` resets to 0x00000001.

``FAULT_STATUS`` fields (bits 15:8 read 0):

=====  ==========  ======================================================================
bits   name        meaning
=====  ==========  ======================================================================
0      valid       a fault has been logged since the last clear
2:1    code        fault code of the first fault
3      store       1 if the first fault was a store, 0 for a load, insert or remove
7:4    ID          request ID of the first fault
31:16  count       faults since the last clear, saturating at 0xFFFF
=====  ==========  ======================================================================

Every LSU response with a fault code of 1 to 3 is a fault, inserts and removes included. The first fault after a
clear sets valid, fills the code, store and ID fields from that request and loads its EA (``lsu_req_addr`` as
driven, the ignored low bits included) into the ``FAULT_ADDR`` registers. Later faults only raise the count. The
fault log works whatever the value of ``MODE`` bit 0. A write to ``FAULT_STATUS`` with bit 0 set clears valid and
the count, and any other write changes nothing. After a clear, the code, store and ID fields and both ``FAULT_ADDR``
registers keep the values of the previous first fault until the next fault is logged.

The seven counters are 32 bits wide and wrap. They count only while ``MODE`` bit 0 is set, and a write sets the
value. A replayed request is counted once, by what it finally does. ``REPLAYS`` counts replays of loads and stores,
not the requests squashed by them and not the second lookup of an invalidation. ``PARITY_ERRORS`` counts one per
lookup cycle (of a load, store or invalidation) in which any of the eight tag words fails its parity, so a single
bad word can be counted several times if it is read again. A tag word with bad parity is treated as invalid, so the
lookup misses on it.

Every event is counted and every fault logged no later than the cycle in which its response (or, for an
invalidation, its acknowledge) leaves the block. A read whose ``mnt_req`` rises after that cycle includes it.
``LOADS``, ``STORES``, ``STORE_HITS`` and the fault log change at the end of exactly that cycle, so a read whose
``mnt_ack`` rises 20 ns or less after the end of the cycle does not include the event (see Handshake). For
example, a stream of loads answered one per cycle is read from ``LOADS`` as it stood at least 16 ``clk`` cycles
before the rise of ``mnt_ack``.

Reset
=====

The two domains reset independently. Each reset pin is synchronized in its own domain, so it acts on the second
rising edge of its clock after the pin changes. A reset pulse must last at least 4 cycles of its own clock. No port
accepts a transfer while the logic behind it is in reset. ``clk_mnt`` must run while ``rst_mnt_n`` is asserted, at
power-up too. At other times it may stop while no request is in flight, and the core domain does not need it.

Core domain
-----------

While the core domain is in reset, the control outputs are low: ``lsu_req_ready``, ``lsu_rsp_valid``,
``l2_miss_valid``, ``l2_st_valid``, ``l2_inv_ready`` and ``l2_inv_ack``. They are low no later than the third rising
edge of ``clk`` after ``rst_n`` is asserted, and from that edge on the block ignores ``lsu_req_valid``,
``l2_fill_valid``, ``l2_st_credit`` and ``l2_inv_valid``.

A core reset empties the segment buffer, the store queue and the miss entries, sets the credits back to 4 and the
replacement pointer to 0, and returns every maintenance register to its reset value. After ``rst_n`` is released,
the block writes an invalid tag into every set of every way, one set per cycle, and the core domain counts as in
reset until that sweep has ended. ``lsu_req_ready`` and ``l2_inv_ready`` rise no later than 140 ``clk`` cycles after
the first edge that samples ``rst_n`` high. Requests and invalidations are ignored until their ready output is high.
Refill beats and credits are taken one edge earlier, from the rising edge at which the two ready outputs rise. The
cache is then empty, and a request accepted in the first cycle of ready is handled like any other.

Requests outstanding when the reset begins get no response, stores still queued are lost, and invalidations not yet
acknowledged get no acknowledge. The L2 slice resets its side with the same ``rst_n``: it drops its open refills and
outstanding credits and must not send a beat or a credit that belongs to a transfer from before the reset.

The maintenance domain keeps running through a core reset:

* An access already performed completes normally, and a read returns the data read before the reset.
* An access not yet performed waits until the core domain is out of reset (after the sweep) and is then performed
  exactly once. A read then returns the register as it stands after the reset, and a write takes effect.

The master cannot tell which case applied. After an access that overlaps a core reset, a written register holds
either the value written or its reset value, and a read returns the value from before the reset or from after it.
The handshake itself is unaffected, so every request still gets exactly one acknowledge.

Maintenance domain
------------------

A reset of ``rst_mnt_n`` alone resets the launch register (see Handshake) and ``mnt_ack``. The ``mnt_req`` pin
register, its low-sample flag and the held fields have no reset (below). ``mnt_ack`` is low no later than the third
rising edge of ``clk_mnt`` after ``rst_mnt_n`` is asserted, and ``mnt_rdata`` has no defined value until the next
read is acknowledged. The register file and all core-domain traffic are unaffected.

A request in flight when the reset begins is abandoned. It is performed at most once (it may already have been
performed) and is never acknowledged. The master must lower ``mnt_req`` while ``rst_mnt_n`` is asserted and treat
the request as lost.

The reset leaves the held write enable, address and data as the master drove them (see Handshake), so an abandoned
request is either performed with the master's fields or not performed at all. With the core domain out of reset, a
request that was launched before the reset cleared the launch register is performed. When the core domain is in
reset at the same time, the request waits for the end of the tag sweep and is performed only if the sweep ends
before the cleared launch register has passed the synchronizer. After an abandoned write the master reads the
register back and writes it again if it differs.

After the reset the block takes a new request only once it has sampled ``mnt_req`` low at a rising edge of
``clk_mnt``. The ``mnt_req`` pin register and the flag that records the low sample have no reset and keep sampling
during the reset. A master that lowered ``mnt_req`` during the reset, for at least one rising edge of ``clk_mnt``,
may therefore raise it in any cycle after the release, the first included, and the request is taken once the
internal reset has ended, within the 10 cycles given in Handshake. A request held high through the reset is ignored
until it has been lowered and raised again.

Scan
====

The block has full scan on 8 chains, chain *i* running from ``scan_in[i]`` to ``scan_out[i]``. The floorplan and
layout description, section Scan, gives the length and order of each chain. In shift mode both clocks run at 100 MHz
with ``scan_en`` high. The SRAMs are disabled while ``scan_en`` is high, so shifting does not change their contents.
Chain 7 holds the ``clk_mnt`` flops and is shifted by ``clk_mnt``, and chains 0 to 6 hold the ``clk`` flops. Each
flop passes its inverted output to the next, so a bit comes out of a chain inverted once for every flop it passed.

In functional operation ``scan_en`` must be held low, ``scan_in`` is ignored and ``scan_out`` carries no meaning.
After shifting, every flop holds shifted data, the maintenance registers included, so both resets must be applied
before functional operation starts again. In the ECO revision ``MODE`` bit 2 sits in a spare flop that release 1.2
already clocks and stitches into one of chains 0 to 6, so the chains keep the lengths of that release. After
shifting the bit holds whatever was shifted into it, and forwarding is on or off accordingly, until ``rst_n`` sets
it.

Collisions
==========

This section gives the outcome wherever two requests can meet on one address or one resource, or says that their
order is free. Outcomes that concern only timing never lose a request, a response or an acknowledge.

Load, store, refill and invalidation on one line
-------------------------------------------------

* A load whose doubleword overlaps a queued store (the same chunk address and at least one of the load's eight bytes
  enabled in the store) is replayed until that store has left the queue, that is, until its credit has returned. A
  store in the pipeline ahead of the load or a merge write still in flight counts as queued. The load then returns
  the store's bytes. A load that shares the chunk but none of the bytes is not held. In the final revision a load
  that is fully covered takes the stores' bytes without replaying (see Store-to-load forwarding below). The data
  returned are the same.
* A store accepted after a load never affects that load's data, even when the load misses and the store arrives
  during its refill.
* A store on a line with an open miss (sent or not yet sent) marks that miss so that its refill is not installed.
  The store is queued and answered as usual, but its write is not sent to the L2 until the last beat of that refill
  has arrived. Because the queue drains in order, younger stores wait behind it.
* A miss request is not sent while the store queue holds an older store to the same line. It waits for that store's
  credit. Seen from the L2, the block never sends a store to a line between its miss request for that line and the
  last beat of the refill.
* A request to the victim line of an open miss hits it until beat 0 of an installed refill clears its tag, and
  misses it after. A no-install refill leaves the victim alone unless it was marked no-install after beat 0, in
  which case the victim stays invalid. A store that hit the victim before that still reaches the L2, and its bytes
  are never written into the new line.
* A request to a line that is being invalidated may see the line as it was before or after the invalidation when it
  is accepted before the acknowledge. A load accepted after the acknowledge never hits the old line. A store on the
  line goes to the L2 either way.

Segment insert and lookup
-------------------------

A segment operation drains the pipeline before it writes and lets no request in until it has written. Requests
accepted before it use the old mapping, requests accepted after it use the new one, and no request ever sees a
half-written entry. Its response leaves before any response of a request accepted after it. Loads that had already
looked up a removed segment complete normally with their GVA.

Two misses on one set
---------------------

Each miss takes its own victim way at allocation: an invalid way if there is one, otherwise the pseudo-LRU way, and
never the victim of another open miss in that set. Up to all four miss entries can be open on one set, since eight
ways leave room for four victims. Refills of different lines may come in any order.

The choice is exact, so that a test can predict which line leaves. Among the invalid ways that no other open miss
of the set has taken, the lowest-numbered one is the victim. With none, the pseudo-LRU way is the victim, unless
another open miss of the set has taken it, in which case the lowest-numbered way not taken is. Validity is that of
the tag words read by the missing load in S2.

The pseudo-LRU state is a tree of seven bits for each set, all cleared by the tag sweep after reset. Bit 0 chooses
a half, bit 1 (lower half) or bit 2 (upper half) a pair, and bits 3 to 6 a way within pair 0 to 3, and a set bit
points at the upper side. So the pseudo-LRU way of a set with bits b is {b0, p, b[3 + 2*b0 + p]} with p = b2 when
b0 is set and b1 otherwise. A load that hits, a store that hits and the install of a line (its last beat) touch
way w = {w2, w1, w0} of the set: bit 0 becomes not w2, bit 1 + w2 becomes not w1, and bit 3 + {w2, w1} becomes
not w0, so the touched way is the one pointed away from. A load or store that faults, misses or is replayed, and a
no-install refill, leave the bits alone.

Maintenance access during traffic
---------------------------------

A maintenance access never stalls traffic. A counter read returns the count at the cycle of the access. A counter
write in the same cycle as an event of that counter leaves the written value, and the event is lost. A clear of
``FAULT_STATUS`` in the same cycle as a fault leaves that fault logged as the first one, with a count of 1. A write
to ``MODE`` changes the register at the end of the access cycle, so a miss allocated in that cycle still follows the
old bit 1 and misses allocated later follow the new one, while misses already open keep their setting. Requests
accepted after ``mnt_ack`` rises certainly see the new mode.

Bit 2 of the ECO revision is read by a load in every cycle in which it is in S3, where it completes or replays. A
load in S3 in the access cycle itself acts on the old value. Seen from the pins, the order of the write against
loads is free within a window, which opens at the ``clk_mnt`` edge that first captures ``mnt_req`` high and closes
when ``mnt_ack`` rises:

* A load accepted after ``mnt_ack`` rises sees the new value.
* A load accepted in a cycle *a* that ends no later than the edge that opens the window sees the old value in every
  pass through S3 up to cycle *a* + 10, because the bit changes no earlier than 12.5 ns after that edge (see
  Handshake). A load that waits up to 7 cycles for the arrays is therefore still on the old side.
* Every other pass may see either value. These are the passes of a load accepted inside the window, and the passes
  after cycle *a* + 10 of a load accepted before it, for example after a replay.

For example, when a write clears the bit, a covered load accepted just before the window is still replayed, while
one accepted after ``mnt_ack`` rises is answered in 4 cycles if nothing else holds it.

Store queue full
----------------

A store that reaches the end of the pipeline with all 8 queue entries in use is replayed, with the requests behind
it, until a credit frees an entry. Four entries can be waiting for credits and four more waiting to be sent.

Miss entries full
-----------------

A load that misses while all 4 miss entries are open is replayed until the last beat of some refill frees one.

A load during a refill of its line
----------------------------------

A load on a line with an open miss never joins that miss, because each entry serves exactly one load. It is replayed
until the miss has closed with its last beat and then looks the line up again. It hits if the refill was installed
and misses again (sending a new miss request) if it was not. The load waiting in the miss entry is answered from the
beat that carries its chunk, whether the refill is installed or not.

Stores to one chunk back to back
--------------------------------

Stores to one chunk on consecutive cycles, all hitting, merge in order. Each merges onto the newest version of the
chunk, including merges still in flight, so the cached chunk ends with every store's bytes, the youngest on top. A
load of overlapping bytes in any of the following cycles is replayed as described above and returns the merged
bytes.

An invalidation of a line with an open miss
-------------------------------------------

The miss is marked so that its refill is not installed, and the acknowledge follows the lookup. The refill still
answers the waiting load. That load was accepted before the acknowledge, so either the old or the new data is
allowed for it.

A load after an invalidation acknowledge while an old miss is open
-------------------------------------------------------------------

The load finds the open miss on its line and is replayed until that miss has closed. It then looks up again, misses
(the refill was not installed), sends a new miss request and returns the data of the new refill. It never returns
data from the old refill.

Store-to-load forwarding (final revision)
-----------------------------------------

This section holds for the final revision, and for its ECO revision while ``MODE`` bit 2 is clear. The base
replays every overlapping load as described above.

A load is compared with every older store not yet credited: the stores still in the pipeline ahead of it, those
whose merge write is in flight, those waiting to be sent and those sent but not credited. A store matches a byte of
the load when their chunk addresses (the GVA down to bit 4) are equal and the store enables that byte. The load is
covered when all eight of its bytes are matched and no matching store had been written to the L2 in or before the
cycle in which an invalidation was accepted (such a store may already be overwritten in the L2 by the write that
caused the invalidation). A covered load returns, for each byte, the value of the youngest matching store, and
different bytes may come from different stores. For example, with store A enabling bytes 0 to 7 of the chunk and a
younger store B enabling bytes 4 to 11, a load of doubleword 0 returns bytes 0 to 3 from A and 4 to 7 from B. A load
of doubleword 1 matches only bytes 8 to 11 and is partly covered.

================================================  ==================================================================
case                                              outcome
================================================  ==================================================================
covered, line present                             answered from the stores, the PLRU touched as for a hit
covered, line absent                              answered from the stores, no miss request, nothing allocated
covered, line with an open miss                   answered from the stores, not replayed
covered, all four miss entries open               answered from the stores, not replayed
partly covered                                    replayed until one of the matching stores has been credited, or
                                                  not replayed if all of them were credited before the end of its
                                                  lookup
covered, tag write on its set while in the        replayed, and compared again
pipeline
covered, covering store credited meanwhile        answered from the stores
matches a store written to the L2 in or before    handled as partly covered
the cycle in which an invalidation was accepted
fill answer of a load that missed                 never forwarded, returns the refill's bytes
================================================  ==================================================================

A covered load that is not replayed is answered exactly 4 cycles after it is accepted, under the conditions given
for a load hit in Latency. ``LOADS`` counts it and ``LOAD_MISSES`` never does. A load of an unmapped segment faults
as in the base. Stores are never changed by forwarding: every store is still sent to the L2 in order and credited.
After ``rst_n`` the queue is empty, so a load never takes bytes from a store accepted before the reset.
``rst_mnt_n`` has no effect on forwarding.

Forward disable (ECO revision)
------------------------------

The ECO revision of the final is the final with ``MODE`` bit 2, forward disable, added by a change in metal only.
While the bit is clear it behaves as the final. While it is set, no load is answered from the store queue: a load
that the final would forward is handled as a partly covered load, so it is replayed while an overlapping store is
still queued and completes from the cache once none is. The bit resets to 1, so forwarding is off after every
core reset until the master clears it.

The bit changes only the cycle in which a load is answered, never the data that it returns. Take a load accepted in
cycle *a* whose doubleword is covered by older stores, and let *c* be the cycle of the ``l2_st_credit`` pulse that
frees the youngest of them. With *c* no earlier than *a* + 2, its line present and no other contention (the
conditions of a load hit in Latency), the load is answered as follows:

=====  ==================================================================================================
bit 2  answer
=====  ==================================================================================================
0      in cycle *a* + 4, whatever *c* is, so with the credit held back it leaves before the credit
1      in cycle *d* + 5, where *d* is the cycle of the credit that ends its last wait. With one
       overlapping store *d* is *c*, and with several the answer comes between cycles *c* + 3 and *c* + 5
=====  ==================================================================================================

With the bit set the load waits as a partly covered load does. When it replays, it waits for the oldest
overlapping store still queued, because credits free the entries in age order, and the credit of that store in
cycle *d* ends the wait. The load is then in S3 again in cycle *d* + 4. If an overlapping store whose credit comes in
cycle *d* + 3 or later is still queued then, the load replays and waits once more. Otherwise it is answered in cycle
*d* + 5. For example, take a load accepted in cycle 10. With one covering store credited in cycle 16, it is answered
in cycle 14 with the bit clear and in cycle 21 with it set. With two covering stores credited in cycles 15 and 16,
the load replays in cycle 13, its wait ends in cycle 15, and in cycle 19 it finds both stores gone and is answered in
cycle 20. With the credits in cycles 15 and 19 instead, the younger store is still queued in cycle 19, so the load
replays again and is answered in cycle 24.

With the bit set and the line absent, the load misses once its last wait has ended and is answered from the refill.
With every covering credit in cycle *a* + 1 or earlier the load is not replayed either way, and with the bit set it
then completes from the cache like any load that finds no store left (a hit in cycle *a* + 4, a miss from its
refill). A load held back by the bit counts in ``REPLAYS`` for each replay and in ``LOAD_MISSES`` when it misses, as
a partly covered load does.

A write of ``MODE`` can change the bit in mid-traffic, and the window in which its order against loads is free is
given in Maintenance access during traffic. A reset of ``rst_mnt_n`` alone leaves the bit as it is. A write of
``MODE`` that such a reset abandons may not have been performed, so the master reads ``MODE`` back to learn the bit
(see Reset, Maintenance domain). A core reset sets it.

Store credits
-------------

Credits carry no ID. Each one frees the oldest store written to the L2 and not yet credited, which is correct only
because the L2 performs writes and returns credits in the order sent (see Store-through writes).

A maintenance request held through a ``clk_mnt`` reset
------------------------------------------------------

The request is abandoned. It is performed at most once and never acknowledged. The master drops ``mnt_req`` during
``rst_mnt_n``. If it holds ``mnt_req`` high through the reset instead, the block does nothing with it until it has
seen ``mnt_req`` low, so the access is never performed a second time.

Array and response resources
----------------------------

The arrays perform one operation per cycle. A higher-priority operation (see the specification, section Array
arbitration) delays the request that wanted that cycle but drops nothing. An invalidation waits behind refill beats
and merge writes and goes ahead of new LSU requests. Every refill beat takes an array cycle, installed or not, so
the answer of the waiting load and a hit never meet in the response register.

Derivative with 256-bit data SRAMs
----------------------------------

The derivative ``fantail_l1d_final_w256`` has the ports, pin sides, pin order and protocols of the ECO revision.
Nothing changes on a hit: a load or store that hits is answered exactly as above, and ``lsu_req_ready`` and the
store credits keep their timing. What changes is when a missed load is answered, because the derivative writes a
refill as two words, beats 0 and 1 once beat 1 has arrived and beats 2 and 3 once beat 3 has.

=====================================  ===================================  ===================================
event                                  ECO revision                         derivative
=====================================  ===================================  ===================================
answer of a load that waits for        4 cycles after the beat that         4 cycles after the odd beat of
a miss                                 carries its chunk                    its word (beat 1 for chunks 0 and
                                                                            1, beat 3 for chunks 2 and 3)
array cycles of one refill             4, one a beat, installed or not      2, one a pair, installed or not
end of the wait on an open miss        the last refill beat                 the last refill beat (unchanged)
=====================================  ===================================  ===================================

With the beats back to back, a load that waits for chunk 1 or 3 is therefore answered in the same cycle as in the
ECO revision, and one that waits for chunk 0 or 2 a cycle later. A gap before the odd beat delays the answer by that
gap. The rule that a request whose wait ends in cycle *c* is answered in cycle *c* + 5 holds as stated, with a word
write of another refill in place of a beat among the operations that must not take the arrays in cycles *c* + 1 to
*c* + 4. Between the two word writes the arrays are free for requests, so a hit in that time is answered in 4
cycles where the ECO revision would have delayed it behind a beat.
