ECO revision: forward disable from spares
=========================================

``MODE`` bit 2 was wired into the routed final of release 1.2 from spare cells and new wires alone (``make
eco1_layout``). The start database is the final rebuilt by ``make eco1_start`` from the tag ``v1.2`` in a tree of
its own, with 8 threads. Its DEF and database came out byte for byte equal to those of the release build. The stage
script ``eco/eco1_layout.tcl`` finds every spare and net by query and checks the structure it relies on before it
edits. The touched nets then lose their wires and are routed in a scratch session in which every other net is held
as special wiring, and the new wiring is spliced into the patched DEF. The stage's figures are from commit 28a8fe4
and later, whose ECO layout is the same, and the sign-off figures from the run with ``--record`` on it.

Spares used
-----------

The cone's inputs and its read term sit beside the maintenance registers at the east end, so the flop and its gates
come from the cluster nearest them, and only the gate of the covered bit from the spine.

============================  =====================  ==================  ============================================
spare                         cell                   place (um)          use
============================  =====================  ==================  ============================================
``spare_way7_upper_flop_0``   ``SDFHx1``             410.184, 71.280     the bit, on chain 4 at position 1,516 of 1,529
``spare_way7_upper_inv_0``    ``INVx1``              410.832, 72.090     the bit from the flop's QN
``spare_way7_upper_nor2``     ``NOR2xp33``           411.210, 71.550     write term, NOR of hold and the data's QN
``spare_way7_upper_ao22``     ``AO22x1``             411.966, 71.820     hold term added
``spare_way7_upper_or2``      ``OR2x2``              410.886, 71.550     reset added, into the flop's D
``spare_way7_upper_inv_1``    ``INVx1``              410.562, 71.820     ``MODE`` select from the address decode
``spare_way7_upper_ao21``     ``AO21x1``             412.074, 71.550     read term, into ``read_data_held[2]``
``spare_way7_upper_buf``      ``BUFx4``              410.184, 71.820     the bit towards the spine
``spare_way4_upper_buf``      ``BUFx4``              290.952, 72.360     repeater at the midpoint
``spare_spine_west_or2``      ``OR2x2``              167.616, 51.030     ``~s3_forward`` = QN of ``s3_covered`` + bit
============================  =====================  ==================  ============================================

A first version took the positive write data from the inverter that the final already had on
``write_data_held[2]`` (an ``INVxp33`` at y = 14 um) and drove the spine with one buffer. The flow's timing after
the route showed a slew of 543 ps at the AO22 and 362 ps at the OR2 at SS, against the limit of 320 ps. The NOR2
now reads the flop's own QN (an ``SDFHx4``), and the buffer of ``way4_upper`` repeats the bit.

Spares left, by region of the plan: 208 in the bands, 199 in the way channels, 155 in the spine and 13 beside the
maintenance registers (575 gates and flops, besides the 45 tie cells). The layout check lists the ten in use and
fails if any other spare is in use (``--spares-used``), which it was seen to do with one of the ten left off the
list.

Nets touched and routed again
-----------------------------

Nineteen nets, of which nine are new:

- new: ``eco1_forward_disable``, ``eco1_forward_disable_write``, ``eco1_forward_disable_kept``,
  ``eco1_forward_disable_next``, ``eco1_mode_read_select``, ``eco1_read_data_2``, ``eco1_forward_disable_far``,
  ``eco1_forward_disable_spine``, ``eco1_s3_forward_n``
- with new or lost pins: the QN nets of ``s3_covered`` (``_09741_``), ``write_data_held[2]`` (``_00385_``) and the
  spare flop (``scan_chain_4_53651``), the ``MODE`` hold term (``_34190_``), the core reset (``net1667``), the
  address decode (``_20297_``), the old D net of ``read_data_held[2]`` (``_20311_``), and the tie nets of
  ``way7_upper``, ``way4_upper`` and ``spine_west``

Every other net kept its wiring. A comparison of the start DEF with the ECO DEF finds the components and special
nets equal and exactly these 19 nets changed. Before the scratch session was written, a plain incremental route on
the whole database had moved 48 other nets as well, five clock nets among them. The import's rule check on the real
wires found 0 violations and 0 antenna faults. On a copy with 10 um of M2 planted on one touched net it found 7
violations and stopped the stage (``make eco1_import_fault``).

Sign-off's frozen check against the v1.2 DEF::

   PASS  frozen       5 of 5 items passed
   ports 0 changes; base_layers 0 changes; pins 0 changes; pin_order 0 changes; outline 0 changes
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 19

Timing of the touched paths
---------------------------

Worst slack at each endpoint that the change reaches, from sign-off's timing of the final (release 1.2) and of the
ECO revision, func mode, SS setup and FF hold, in ps, with the start point of the worst path::

   slack  max  setup  ready_q$_DFF_P_/D  0.196627  spare_way7_upper_flop_0/QN
   slack  min  hold   u_maint.read_data_held[2]$_DFF_P_/D  0.040801  spare_way7_upper_flop_0/QN

======================================  =====================  =====================  =================  =================
endpoint                                SS setup, final        SS setup, ECO          FF hold, final     FF hold, ECO
======================================  =====================  =====================  =================  =================
``ready_q`` (gated term)                +201.8 (input)         +196.6 (bit flop)      +50.2              +50.2
``replay_wait_store[3]`` (gated term)   +519.8                 +506.9 (bit flop)      +30.5              +30.5
``spare_way7_upper_flop_0/D``           (tied low)             +463.6 (``rst``)       (tied low)         +49.1
``read_data_held[2]``                   +629.5                 +522.8                 +30.6              +40.8 (bit flop)
``count_enable``                        +530.7                 +487.6                 +63.2              +63.2
``mode_allocate_disable``               +536.6                 +494.0                 +70.3              +70.4
``s3_forward_select[32]/SI`` (scan)     +1,113.0               +1,100.1               +18.7              +23.2
``u_ack_sync.q/SI`` (scan)              +9,880.7               +9,852.6               +15.5              +26.1
======================================  =====================  =====================  =================  =================

The gated term now starts at the bit's flop at the east end and crosses about 250 um through two buffers to the
OR2 beside ``s3_covered``. Its worst end, ``ready_q``, keeps +196.6 ps at SS, so the term meets one cycle with no
exception as the specification requires. The worst slacks of the design are unchanged within a picosecond or so:
func setup +163.7/+284.7/+339.8 ps at SS/TT/FF against +163.8/+284.5/+340.5 ps, hold +32.5/+19.0/+12.0 ps against
+32.2/+18.7/+12.5 ps, TNS 0 everywhere, and shift setup +491.7 ps at SS.

Sign-off
--------

The whole run of ``fantail_l1d_final_eco1`` with ``--record``, on commit 6c3a2ff with the ECO bench of that commit,
gave::

   PASS  mutants      2 of 2 items passed
   PASS  faults       3 of 3 items passed
   SIGNOFF PASS fantail_l1d_final_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

Equivalence holds the routed netlist to the patched RTL, resynthesized (37,028 cells), register by register, with
the spare flop paired with ``u_maint.mode_forward_disable``. Router violations 0, DRC 0 beyond stock, LVS pass, IR
drop 0.58% on VDD and 0.74% on VSS (estimate, as for the final), port skew 18.9 ps on ``clk`` at SS, mutants 30 of
30 and 20 of 20, lines and branches 100%, the three faults of the gate caught, access rate 99.98%. The record
check has nothing to compare on a first run, and the 16 figures are now in ``runs/signoff.csv``.

Own checks on the ECO database
------------------------------

- Layout check (``make eco1-final_check``): 17 of 17, utilization 48.6%, spares 45 clusters, 10 in use, reach
  21.2 um.
- Clock report (``make eco1-clock_report``): pass, 416.7 ps mean at SS, port registers within 18.9 ps.
- Scan shift (``make eco1-scan_shift``): pass on all 8 chains, chain 4 with the bit's flop at 1,529 flops.
- Four-state run (``make eco1-fourstate``): pass, after the ECO bench patch changed its expected ``MODE`` read
  after the maintenance reset from 0x1 to 0x5. It had failed on the right value before that.
- Hand-off (``make eco1-handoff``, ``make eco1-handoff_check``): pass. The abstract has the final's pins in another
  order, the pin order file is the same, and the ``clk_mnt`` reference register of the hand-off SDC moved to
  ``u_maint.write_data_held[13]`` with arrivals about 1 ps later.

Not done here: the release runs of 1.3 (``signoff run --release`` on the three configurations and ``make signoff``
on a clean clone).
