Clocks and constraints
======================

The block has two clocks from the east edge, ``clk`` for the core domain and ``clk_mnt`` for the
maintenance port, and they have no phase relation. The constraints are written per mode in
``constraints/``: ``fantail_l1d_func.sdc`` and ``fantail_l1d_shift.sdc`` define the clocks and what the
mode holds, and both source ``fantail_l1d_interface.sdc`` for the drivers, variation, port delays and
crossings. All numbers are in ps and fF, the units of the kit's Liberty files.

Clocks
------

=============  ===========  ============  =============  ============
Clock (port)   ``func``     ``shift``     Setup margin   Hold margin
=============  ===========  ============  =============  ============
``clk``        1250 ps      10000 ps      40 ps          8 ps
``clk_mnt``    10000 ps     10000 ps      40 ps          8 ps
=============  ===========  ============  =============  ============

The margins are set as clock uncertainty. Variation is 5% early and late on every cell and net. The SRAMs
(``fakeram_256x128`` and ``fakeram7_128x64``) have a typical view only, so their cells take 10%.

Port budgets
------------

Every port is registered inside the block, and the budget is the time that the outside takes. It counts
from the mean clock arrival at the block's registers, not from the clock pin. Before the clock tree is
built the port delays name the ideal clock. Once it is built, the flow sources the SDC again, and each
delay then takes as its reference the register clock pin closest to the mean arrival at every corner.
For example, an LSU input leaves 1250 - 500 - 40 = 710 ps, less the register's setup time, for the pin's
buffer and the wire to the register, whatever the insertion delay of the tree.

================================  ==========  ==================  ==================
Ports                             Clock       Input (max, min)    Output (max, min)
================================  ==========  ==================  ==================
``lsu_*``                         clk         500, 0              500, 0
``l2_*``                          clk         625, 0              625, 0
``mnt_*``                         clk_mnt     4500, 0             4500, 0
``scan_en``, ``scan_in[6:0]``     clk         500, 0
``scan_out[6:0]``                 clk                             500, 0
``scan_in[7]``, ``scan_out[7]``   clk_mnt     500, 0              500, 0
``rst_n``                         clk         0 (bounded below)
``rst_mnt_n``                     clk_mnt     0 (bounded below)
================================  ==========  ==================  ==================

The reset pins are asynchronous. Their zero input delay only names the clock of the synchronizer that
they feed, so that the timer counts the bounded path to it as constrained. Chain 7 holds the ``clk_mnt`` registers, so its scan ports are timed on that clock. The same delays apply
in both modes, which in shift leaves the tester most of the 10 ns cycle. The specification gives no driver
or load, so every input, the clocks included, is driven by a ``BUFx2_ASAP7_75t_L``, and every output
drives 4 fF, about one buffer input and 15 um of wire.

Exceptions
----------

The two domains meet only in the maintenance unit and at the reset pins. Each crossing keeps an upper
bound (``set_max_delay -ignore_clock_latency``), and only its hold check is dropped, because a hold check
between unrelated clocks means nothing. No clock groups or full false paths are used, so every path of the
block stays timed. Every bound is one ``clk`` period (1250 ps).

=============================================  ==========================================  ==============================================
From                                           To                                          Reason for the bound
=============================================  ==========================================  ==============================================
``rst_n``                                      ``u_reset_sync_core.first_stage`` (clk)     keeps the raw reset's wire within one cycle
``rst_mnt_n``                                  ``u_reset_sync_mnt.first_stage`` (clk_mnt)  the same for the maintenance reset
``u_maint.request`` (clk_mnt)                  ``u_maint.u_request_sync.first_stage``      keeps the request's wire to the synchronizer short
``u_maint.write_held``, ``address_held``,      any ``clk`` register                        held data must settle before it is used
``write_data_held`` (clk_mnt)
``u_maint.ack`` (clk)                          ``u_maint.u_ack_sync.first_stage``          keeps the acknowledge's wire short
``u_maint.read_data_held`` (clk)               any ``clk_mnt`` register                    held data must settle before it is used
=============================================  ==========================================  ==============================================

The held words need the bound for their function. The request register and the held write enable,
address and data load on the same ``clk_mnt`` edge. The synchronizer's first stage samples the request at
the earliest at that moment, its second stage rises one ``clk`` cycle later, and the access is performed
at the next ``clk`` edge. A held word that arrives within one ``clk`` period has therefore settled one
cycle before it is used. On the way back the read data is loaded no later than the acknowledge, and
``mnt_rdata`` takes it a ``clk_mnt`` cycle after the synchronized acknowledge rises, which leaves far more
than 1250 ps.

Modes
-----

In ``func`` both clocks run at speed and ``scan_en`` is low. Sign-off holds it low by case analysis. The
layout flow reads the same file without that line (it is active only under sign-off), so that the
shift paths through the scan inputs of the flops are timed and get hold repair in the one flow run.

In ``shift`` both clocks run at 10 ns and ``scan_en`` is held high. This selects the scan input of every
flop, opens every clock gate and holds the SRAM chip enables low, so the timed paths are the chains
themselves, from ``scan_in`` through the flops to ``scan_out``. The functional paths into the port
registers and the crossings end at the unselected flop inputs, so their exceptions match paths in
``func`` only. The reset pins reach the first stage of their synchronizer through the same unselected
input. Sign-off searches crossings in ``func`` only, because ``shift`` does nothing but shift the chains,
so the reset crossing is declared for ``func`` alone.

Hand-off constraints
--------------------

The files in ``constraints/`` source the sign-off installation's procedures for the mean clock arrival, which the
tile does not have. ``make handoff`` therefore writes one stand-alone SDC per mode into ``build/handoff/``
(``fantail_l1d_func.sdc`` and ``fantail_l1d_shift.sdc``). ``flow/handoff_sdc.tcl`` reads the routed database with
both corners and the extracted wires, sources the mode's SDC as sign-off does (so ``func`` holds ``scan_en``
low), and writes down every constraint command as it was called. Variables, loops and the reference pins that
those procedures choose come out as plain values, and object queries name each object, with a whole bus as
``BUS[*]``. The comments above each group, with the reasons for the exceptions, are carried over. The files set
their units (``set_units -time ps -capacitance fF``), so a timer with other library units warns instead of
misreading them.

Every port delay counts from the clock pin of one register, the register whose clock arrives nearest the mean
arrival at all registers of its clock at both corners. The flow chooses it in the same way after clock tree
synthesis, and sign-off chooses one at each corner alone. The hand-off SDC chooses it again on the routed tree,
so it need not be the register that the flow used. For the routed base the references are:

===========  ==============================================  ===============  ===============
Clock        Reference pin                                   SS (mean), ps    FF (mean), ps
===========  ==============================================  ===============  ===============
``clk``      ``u_maint.g_counter[5].value[0]$_DFF_P_/CLK``   383.6 (383.6)    233.4 (233.4)
``clk_mnt``  ``u_maint.write_data_held[8]$_DFFE_PP_/CLK``    279.5 (280.7)    162.4 (162.9)
===========  ==============================================  ===============  ===============

The arrivals are taken after the clock port, midway between the early and late arrival, and each SDC repeats them
in a comment. A budget that counts from the clock port is therefore the budget plus the reference's arrival at
that corner. For example, an LSU input may reach its pin up to 500 + 383.6 = 883.6 ps after the ``clk`` edge at
the port at SS, and 733.4 ps at FF. An LSU output must be valid 500 ps before the reference's next edge, that is
1250 + 383.6 - 500 = 1133.6 ps after the edge at the port at SS, before the 40 ps of uncertainty. Because the two
corners differ by 150 ps, no single number from the clock port would hold at both, and the SDC keeps
``-reference_pin``.

In ``shift`` one change is made. The kit's ICG has an unconditional rising arc from ``CLK`` to ``GCLK`` and a
falling arc under ``ENA + !ENA * SE``. Once ``SE`` is held at 1, OpenSTA takes that condition as true and drops
the unconditional arc, so the 84 clock gates pass no rising edge and more than 13,000 endpoints are left
unconstrained. Sign-off reads a copy of the Liberty without the condition, but the tile reads the kit's own. The
hand-off SDC therefore holds ``scan_en`` at the pins of its buffer tree that lead to no clock gate (16 in the base
and 14 in the final of release 1.1), each with the value it has there (0 behind an inverter), and leaves the gates'
``SE`` pins free. The gates pass the clock
either way, and the scan flops and SRAM chip enables see the same values as under the port's case value.

``make handoff_check`` reads each SDC in a fresh ``sta`` session for each mode and corner, with the hand-off
netlist and SPEF and the kit's LVT and SLVT Liberty and SRAM views, and nothing else of the project. A session
fails on any warning or error (the kit's note about timing groups on output pins aside), on an unconstrained
endpoint or unclocked register from ``check_setup``, and when it does not run to its end. ``HANDOFF_CHECK_EXTRA``
names further SDC files to read after the mode's own. ``tests/cases/handoff_misspelt_port.sdc`` is such a file,
and the check fails on it. The same target also holds the three timing models to their own corners (Fantail-L1D
integration notes, Hand-off views).

The check passes on the routed base. Its slack is close to that of the sign-off run on the same layout, which
extracts its own parasitics and chooses the reference at each corner alone:

======  ======  ==================  ==================  =================  =================
Mode    Corner  Setup, check (ps)   Setup, sign-off     Hold, check (ps)   Hold, sign-off
======  ======  ==================  ==================  =================  =================
func    SS      +169.0              +174.2              +33.6              +34.1
func    FF      +332.5              +333.3              +13.9              +13.9
shift   SS      +446.5              +462.2              +33.6              +34.1
shift   FF      +791.8              +798.7              +13.9              +13.9
======  ======  ==================  ==================  =================  =================

Speed grade of 1 GHz
--------------------

The speed grade has constraint files of its own in ``ghz/constraints/``, because the files above hold 1250 ps as
literals and feed the released layouts. They differ in three places. ``clk`` has a period of 1000 ps. Every bound
of the exceptions above is 1000 ps, one core period, which still leaves the held words settled a cycle before
they are used. And the layout flow, which leaves ``scan_en`` free in ``func``, cuts its setup paths
(``set_false_path -setup -from [get_ports scan_en]``) while keeping their hold checks.

This last exception is for the flow only. Sign-off and the hand-off SDC read the file with the case analysis of
``scan_en`` low instead, so they never see it. ``scan_en`` is a test input with no at-speed mode of
its own (the specification, section Modes and scan): sign-off holds it low in ``func`` and times its setup to every
flop and clock gate in ``shift`` at 10 ns, where the speed grade has more than 300 ps in hand. Without the cut, repair at 1.0 ns would buffer and speed up a net of about 10,900
loads for a path that sign-off never times at that period. The chains' hold repair, which needs ``scan_en`` free,
is unchanged. The ``scan_en`` tree of the routed speed grade has 278 nets, the final's 623.
