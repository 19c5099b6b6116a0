================================================
Fantail-L1D segment buffer and maintenance unit
================================================

Segment buffer
--------------

The segment buffer (``l1d_segment_buffer``) holds ``SEG_ENTRIES`` entries of segment number (36 bits),
GSID (46 bits), shared and valid, all in flops. Any size from 24 to 40 entries works without other changes.
The top drives ``lookup_segment`` from the S1 register for every operation, so a load, a store, an insert
and a remove all see the same compare.

In S1 every valid entry compares its segment number with ``lookup_segment``. The match vector is one-hot,
because an insert never makes a second entry with the same segment number, so we select the GSID with an
AND-OR per bit instead of a priority mux. ``lookup_gsid`` is 0 when nothing hits. Synthesis then builds a
36-bit XNOR tree per entry, a 32-input OR for the hit, and a 32-input AND-OR for each GSID bit.

Inserts and removes are decided in the same cycle. ``update_fault`` is combinational, and the top
registers it with the response. The outcome follows the first row that applies:

=========== ======================================================== ===== =============================
operation   condition                                                fault effect
=========== ======================================================== ===== =============================
insert      the segment number hits a valid entry                    2     none
insert      a valid entry holds the same GSID, and not both shared   3     none
insert      otherwise                                                0     one entry written, valid
remove      the segment number hits a valid entry                    0     that entry made invalid
remove      otherwise                                                1     none
=========== ======================================================== ===== =============================

An insert writes the lowest-numbered free entry. Only when every entry is valid does it overwrite the
entry at the round-robin pointer, and the pointer then moves to the next entry, wrapping from
``SEG_ENTRIES - 1`` to 0. The pointer is 0 after reset, and inserts into free entries and removes leave it
where it is. For example, with 32 entries all full after reset, the next three inserts replace entries 0, 1
and 2. If entry 7 is then removed, the following insert goes into entry 7 and the pointer stays at 3.

Decisions
~~~~~~~~~

* The GSID check covers every valid entry, including the one that a full-buffer insert is about to
  replace. An insert whose GSID only the round-robin victim maps still faults 3 (unless both are shared).
* A replaced or removed mapping is dropped without any effect on the cache. Lines tagged with its GSID stay
  valid, since tags hold the global address, and they hit again only through a segment that maps the same
  GSID.
* The top never asserts ``insert_valid`` and ``remove_valid`` in the same cycle. The module carries an
  assertion for this.
* Segment number, GSID and shared have no reset, because the valid bit guards them. The valid bits and the
  pointer have a synchronous reset.

Clocking
~~~~~~~~

Each entry's segment number, GSID and shared bit sit behind their own ``l1d_clock_gate``, enabled in the
cycle that an insert writes that entry, with ``scan_en`` as test enable. The valid bits and the pointer
run on the free clock, because reset and removes change them without writing the payload.

Timing
~~~~~~

A trial synthesis of the module alone (32 entries, SS corner, LVT, inputs at time zero, no wires) gave
8,438 cells, of which 2,693 are flops, in 1,313 um2. Its longest path was not the lookup but the insert
path from ``lookup_segment`` through both compares and the fault decision to the enables of the entry clock
gates, and it just met 1.25 ns. These are estimates without layout. If the path fails in the full design,
the write can move one cycle later into a staging register, because a segment operation drains the
pipeline and no lookup can fall into that cycle.

Maintenance unit
----------------

The maintenance unit (``l1d_maint``) holds the registers of the maintenance port in the ``clk`` domain and
serves the four-phase handshake from ``clk_mnt``. Every ``mnt_*`` input has a ``clk_mnt`` register, and
``mnt_ack`` and ``mnt_rdata`` come from ``clk_mnt`` registers.

Handshake
~~~~~~~~~

A normal access goes like this:

#. The master raises ``mnt_req`` with ``mnt_we``, ``mnt_addr`` and ``mnt_wdata``. The pin registers take
   them at the next ``clk_mnt`` edge.
#. If the unit is armed and no earlier handshake is still returning to zero, it raises its crossing
   request (``request``). The address, write enable and data registers stop following the pins while
   ``request`` is high.
#. ``request`` passes ``l1d_sync`` into ``clk``. When the synchronized request is high, the access has not
   yet been performed and ``core_ready`` is high, the unit performs it in one cycle (a write updates the
   register, a read loads the holding register) and raises ``ack``.
#. ``ack`` passes ``l1d_sync`` into ``clk_mnt``. On its rising edge, while ``request`` and the registered
   ``mnt_req`` are both high, ``mnt_ack`` rises and, for a read, ``mnt_rdata`` loads the holding register.
   ``request`` falls in the same cycle.
#. The master lowers ``mnt_req``. ``mnt_ack`` falls at the second ``clk_mnt`` edge after that. Meanwhile
   ``ack`` follows the synchronized request back to 0.

With the core domain ready, ``mnt_ack`` rises about five ``clk_mnt`` cycles (about 50 ns) after
``mnt_req``. The master may raise ``mnt_req``
again as soon as ``mnt_ack`` is low, and the unit holds that request back until ``ack`` has returned to 0.

Armed means that ``mnt_req`` has been sampled low since the last launch. This makes the unit take each
request once, even if the master keeps ``mnt_req`` high after the acknowledge.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - scheme
   * - ``request``
     - ``clk_mnt``
     - ``clk``
     - two-flop synchronizer
   * - ``ack``
     - ``clk``
     - ``clk_mnt``
     - two-flop synchronizer
   * - ``write_held``, ``address_held``, ``write_data_held``
     - ``clk_mnt``
     - ``clk``
     - held data, used only while the synchronized request is high
   * - ``read_data_held``
     - ``clk``
     - ``clk_mnt``
     - held data, loaded into ``mnt_rdata`` only when the synchronized ``ack`` rises

The held address, write enable and data load only at a ``clk_mnt`` edge at which both the ``mnt_req``
pin register and ``request`` were low. They take the master's fields at the edge that samples ``mnt_req``
high, one edge before ``request`` rises, and stay until the master has lowered ``mnt_req`` and ``request``
has fallen. The first ``clk`` edge that can use them ends the access
cycle, at least two ``clk`` periods after that edge. The holding register is loaded in the cycle that raises
``ack`` and is read at least two ``clk_mnt`` periods later. Both groups of held-data paths are bounded to
1.25 ns, one ``clk`` period, without clock latency, from the held registers as start points to every
register of the other clock. That is inside both margins, covers any register that later reads a held
field, and the synchronizer inputs take the same bound.

Resets
~~~~~~

A reset of the core domain alone (``rst``) resets the registers below but leaves the handshake alone.
``ack`` has no reset and falls only with the synchronized request, and the holding register has no reset.
An acknowledge already raised therefore completes with the data read before the reset, and an access not
yet performed waits for ``core_ready`` and is then performed once. An access performed just before the
reset is not repeated, so a write there is overwritten by the reset values.

A reset of the maintenance domain alone (``rst_mnt``) clears ``request``, ``mnt_ack`` and ``mnt_rdata``.
The held access registers have no reset, so they stay steady while the synchronized request falls. An
access in flight is abandoned. It is performed at most once, with the master's fields, depending on
whether the synchronized request had already reached the core domain. The ``mnt_req`` register and the
armed flag have no reset and keep sampling during the reset. A master that holds ``mnt_req`` high through
the reset is not served until it lowers it. A master that lowers ``mnt_req`` during the reset, as it must,
can start a new access in the first cycle after the reset ends, even while the internal reset is still
one or two cycles behind the pin. After ``rst_mnt`` the unit also waits for ``ack`` to fall before it
launches again.

Registers
~~~~~~~~~

All registers reset with ``rst``. Unlisted addresses (0x05 to 0x07 and 0x0F to 0xFF) read 0 and ignore
writes, and writes to read-only registers are ignored.

======= ================= ====== ============ ==============================================================
address name              access reset        bits
======= ================= ====== ============ ==============================================================
0x00    CONFIG            RO     see bits     [7:0] ``SEG_ENTRIES``, [15:8] 8 ways, [23:16] 8 store-queue
                                              entries, [31:24] 4 miss entries
0x01    MODE              RW     0x00000001   [0] counters enable, [1] allocate disable, [31:2] read 0
                                              in the base and the final. The ECO revision adds [2] forward
                                              disable, reset 1, and resets to 0x00000005
0x02    FAULT_STATUS      RW     0x00000000   [0] valid, [2:1] code, [3] store, [7:4] request ID, [15:8]
                                              read 0, [31:16] faults since clear
0x03    FAULT_ADDR_LO     RO     0x00000000   EA[31:0] of the first fault since clear
0x04    FAULT_ADDR_HI     RO     0x00000000   EA[63:32] of the first fault since clear
0x08    LOADS             RW     0x00000000   loads answered without fault
0x09    LOAD_MISSES       RW     0x00000000   loads that allocated a miss entry
0x0A    STORES            RW     0x00000000   stores answered without fault
0x0B    STORE_HITS        RW     0x00000000   stores that hit
0x0C    REPLAYS           RW     0x00000000   replay events
0x0D    INVALIDATIONS     RW     0x00000000   invalidations that hit a line
0x0E    PARITY_ERRORS     RW     0x00000000   tag words read with a parity error
======= ================= ====== ============ ==============================================================

The top gives each counter a one-cycle event pulse, at most one per cycle, and reports each faulting
response once on ``fault_valid`` with its code (1 to 3), store flag, ID and EA.

Register decisions
~~~~~~~~~~~~~~~~~~

* A counter counts its event in every cycle that it is high while MODE[0] is set. A write in the same
  cycle as an event sets the written value, and that event is not counted.
* Only bit 0 of a FAULT_STATUS write acts. Writing it as 1 clears valid and the count. The code, store and
  ID fields and both address registers keep the previous first fault until the next fault is logged, so
  software must look at valid first. Writing bit 0 as 0 changes nothing.
* If a fault arrives in the cycle of a clear, the log restarts with that fault as the first one and a count
  of 1.
* The fault count includes the first fault, saturates at 0xFFFF and does not depend on MODE[0].
* ``mnt_rdata`` changes only on the acknowledge of a read. After a write it keeps the data of the last read,
  and ``rst_mnt`` sets it to 0.
* A master that lowers ``mnt_req`` before ``mnt_ack`` breaks the protocol. Its access may still be
  performed, and if the acknowledge arrives in the same cycle, ``mnt_ack`` can pulse for one cycle.
* The top must hold ``core_ready`` low while ``rst`` is high. It does so through ``core_up``.

Clock gates
~~~~~~~~~~~

=========================== =========================================================== ==============
bank                        enable                                                      flops
=========================== =========================================================== ==============
read-data holding register  a read is performed                                         32
first fault                 reset, or a fault that starts the log                       71
each of the seven counters  reset, a write to it, or its event while MODE[0] is set     32
=========================== =========================================================== ==============

All take ``scan_en`` as test enable. The reset term in the enables lets the synchronous reset reach the
gated flops.

Four-state simulation
---------------------

The bench ``tests/cases/fourstate_tb.sv`` runs the whole RTL with the SRAM and clock-gate models in four
states, so every flop and SRAM word starts unknown. It asserts both resets from time zero and checks
from the fourth edge of each clock on (two synchronizer stages, the edge that applies the reset, and one
more for an output register fed from reset state). In every cycle after that, ``lsu_req_ready``,
``lsu_rsp_valid``, ``l2_miss_valid``, ``l2_st_valid``, ``l2_inv_ready`` and ``l2_inv_ack`` must be known at
the falling edge of ``clk``, and ``mnt_ack`` at the falling edge of ``clk_mnt``. The payload of a valid
response, miss request or store must be known too.

After the tag sweep the bench maps a segment, loads and stores over two lines (a miss, hits, a load of
stored bytes, a back-to-back burst), invalidates a line and refills it, reads and writes maintenance
registers, then resets each domain alone and makes an access right after each reset, and finally removes
the segment. Its small L2 model answers misses after five cycles, applies stores as it receives them and
returns each credit six cycles later. Responses are checked against the data that program order gives.
The bench stops at the 20th error. The script in ``tools/`` fails on any error, a missing simulator or
source, a time-out, or a log without the pass line.
