Repair revisions: held maintenance fields and the invalidation mark
===================================================================

Three faults were found against the interface description. A maintenance reset asserted in the ``clk_mnt`` cycle
in which ``mnt_req`` rose made the block perform the access that the pins carried one edge later, after the master
had lowered ``mnt_req``: the held fields followed the pins while the launch register was low, and loaded at the
launch edge, one edge after the pin register had sampled the request. A maintenance reset that cleared a write
waiting for the end of a core sweep cleared the held fields with the launch register, while the synchronized
request was still high for two or three ``clk`` edges (design review R49). And an invalidation marked the store
whose send was decided in its own cycle, although that store is on ``l2_st_valid`` only in the next cycle, so a
load covered by it was replayed until its credit returned. The first two are in every configuration, the third in
the final and everything built on it.

The held fields now load only at an edge at which the ``mnt_req`` pin register and the launch register were both
low, and have no reset (``eco/maint_fields.patch``, with the assertion ``a_held_steady``). The mark drops the term
of the entry being sent (``eco/forward_mark.patch``). Each frozen configuration got a repair revision that copies
its tree, applies the patches and is laid out again in its own floorplan with the frozen flow, constraints and
outline (commits 7af4b0c to 2ad2939, 992206d).

Tests
-----

The bench keeps its twelve runs, so the cases went into existing ones (``eco/maint_fields_bench.patch``,
``eco/forward_mark_bench.patch``). ``test=reset_mnt`` asserts ``rst_mnt_n`` in the cycle in which ``mnt_req``
rises, for a read of ``CONFIG`` and writes of ``MODE`` and ``STORES`` with a write of ``LOADS``, ``MODE`` or
``FAULT_STATUS`` on the free pins, fresh and in the first cycle after the previous ``mnt_ack`` fell, and reads every
RW register back. It then cuts a write of ``STORES`` that waits for the sweep with ``rst_mnt_n`` at each ``clk``
cycle of the sweep's end. ``test=invalidate`` takes an invalidation in each cycle from *c* to *c* + 4 around a
covering store put on the L2 port in *c* + 3, and checks the covered load's answer cycle. On copies without the
repair the cases failed as described (four-state simulator and Verilator): ``LOADS`` read ``0xDEAD0002``, ``MODE``
read 2, ``FAULT_STATUS`` was cleared, ``a_held_steady`` fired in every pass of the sweep case, and the load of
*c* + 2 was not answered. Three planted faults, each putting back one cause, are caught by sign-off's fault check:

::

   fields_follow_launch  caught by bench:run/test=reset_mnt: ERROR register 08 reads dead0002 after a read of 00
                         abandoned as mnt_req rose
   fields_reset          caught by bench:run/test=reset_mnt: Assertion failed in fantail_l1d_tb.dut.u_maint.a_held_steady
   mark_sending          caught by bench:run/test=invalidate: ERROR invalidation in cycle c + 2, S written in c + 3:
                         ... not answered, expected an answer in cycle a + 4

Layouts
-------

Each repair was laid out from its synthesis in minutes on 8 threads. Two needed a flow change of their own:

* Base: the layout check failed ``spares/places``, the maintenance spare cluster spread over 6.3 x 0.8 um against
  6 um, where legalization had stretched its rows of 3 um in the crowded north band. ``eco/base_eco1_flow.patch``
  lays that cluster out in rows of 2 um, and the check then passed all but the listed utilization item.
* Derivative: sign-off failed ``electrical/port_buffers`` on ``l2_miss_ready``, which met logic with no buffer.
  Timing-driven global placement had removed its port buffer, before any hook of ours runs. Marking every port
  buffer as not to be touched before setup repair did not bring it back and left three outputs over 0.32 ns of
  slew at SS, the worst ``l2_st_data[127]`` and ``[120]`` at 0.327 and 0.325 ns, since their output buffers could
  no longer be sized. ``eco/w256_eco1_flow.patch`` now puts a BUFx3 back at the pin of any LSU, L2 or maintenance input left
  without one, before setup repair, and keeps it.

The speed grade's first whole run failed the fault check, 3 of 6: its three forward-disable faults were still built
with ``make ghz_tree``, which leaves the repair's tree unpatched. They are built with ``make ghz_eco1_tree`` now.
The base's second run was ended by the kernel's out-of-memory killer beside three other runs and a CI run, and was
made again.

Sign-off
--------

Each repair had a whole run with ``--record`` on 6 to 8 threads, beside the others, and each ended SIGNOFF PASS
with 30 checks (antenna, rebuilt and levels not applicable, record written). The final's ran on commit 6c2d4f0 and
the derivative's on 2ad2939, each on its own layout. The base's and the speed grade's ran on b601981, on the
layouts of 992206d and 6c2d4f0. The lines of the speed grade's run:

::

   PASS  frozen       4 of 4 items passed
   PASS  faults       6 of 6 items passed
   PASS  slack        36 of 36 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fantail_l1d_final_1ghz_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

=====================================  ==================  ==================  ==================  ==================
figure                                 base                final               speed grade         derivative
=====================================  ==================  ==================  ==================  ==================
setup at SS, frozen                    +157.0 ps           +163.7 ps           +21.1 ps            +156.5 ps
setup at SS, repaired                  +169.5 ps           +116.0 ps           +1.2 ps             +81.2 ps
setup at TT, FF, repaired              +293.0, +353.9      +283.3, +346.1      +100.6, +145.5      +241.0, +327.6
hold at SS, TT, FF, frozen             +30.0, +19.8, +13.3 +32.5, +19.0, +12.0 +31.3, +19.3, +12.0 +15.6, +15.0, +7.5
hold at SS, TT, FF, repaired           +24.3, +21.7, +12.5 +27.4, +18.6, +11.9 +31.5, +15.7, +9.2  +11.2, +11.2, +10.3
port skew at SS, repaired              10.6 ps             22.4 ps             18.7 ps             19.8 ps
cells from synthesis, frozen           35,573              37,028              36,837              41,181
cells from synthesis, repaired         35,639              37,937              36,773              41,107
cells after layout, repaired           48,693              51,564              51,341              55,747
utilization, repaired                  47.2%               48.8%               48.5%               48.2%
global-route edges over the reserve    17                  18                  101                 332
static IR drop, repaired               0.74%               0.74%               0.92%               0.73%
power at TT, repaired                  146.2 mW            146.0 mW            181.3 mW            129.2 mW
bench, gate level, repaired            16/16, 24/24        16/16, 24/24        16/16, 24/24        16/16, 24/24
lines, branches, repaired              590/590, 218/218    616/616, 227/227    616/616, 227/227    633/633, 237/237
mutants, planted faults, repaired      30/30, 20/20; 2/2   30/30, 20/20; 6/6   30/30, 20/20; 6/6   30/30, 20/20; 7/7
=====================================  ==================  ==================  ==================  ==================

The frozen figures of the final's line are those of the ECO revision. Router violations are 0, DRC shows nothing
beyond the stock markers and LVS passes on all four. The worst setup path at SS of the final's, the speed grade's
and the derivative's repair is the bound on the held maintenance fields into the core domain (one ``clk``
period), from ``address_held`` through the register decode into the counters; the speed grade meets it by 1.2 ps.
Synthesis gave the final's repair 909 cells more than the ECO revision's RTL, while the base's repair gained 66 and
the speed grade's and the derivative's lost 64 and 74; the cause of the final's growth was not looked into, and
its utilization stays within a point of 48%.

Own checks on each repair, all passing but the base's listed utilization item: the layout check (base 16 of 17,
the others 17 of 17), the clock report, scan shift through all 8 chains, the four-state run, and for the speed
grade and the derivative the twelve bench runs in the four-state simulator (12 of 12). The hand-off views of each
repair were written (``make X-handoff``) and pass ``make X-handoff_check``: both modes read back at SS and FF with
TNS 0, and the three timing views hold to their corners.

``make signoff`` on a clean clone of 63c7f24 (empty build folder, home and environment, 8 threads, 117 minutes)
built every repair again and gave the same verdicts, now with the record check comparing:

::

   SIGNOFF PASS fantail_l1d_eco1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS fantail_l1d_final_eco2: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS fantail_l1d_final_1ghz_eco1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS fantail_l1d_final_w256_eco1: 31 passed; not applicable: antenna, rebuilt, levels
   failed: base_eco1_layout_targets released_layouts
   26 passed, 2 failed

The first failure is the listed utilization of the base. The second was the script's: it compared a final that it
no longer built. ``scripts/signoff.sh`` builds it first since commit 2480b38, and ``make final-final
released_layouts`` then passed in the working tree, the base and the final byte for byte as in release 1.2.

Not run: the equivalence proof of the derivative's repair against its RTL (the derivative's own ends undecided).
