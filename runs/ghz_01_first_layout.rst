First layout of the speed grade at 1.0 ns
========================================

The speed grade (``make ghz-final``) is the ECO revision's RTL synthesized and laid out again in the final's
floorplan with the constraints of ``ghz/constraints``: ``clk`` at 1,000 ps, the reset and crossing bounds at one
core period, and the port times of 800 MHz. The flow's settings, hooks and clock tree were those of the final, so
this run shows what the 800 MHz flow makes of the shorter period. Commit 2f1ba5a, 8 threads.

Synthesis
---------

Synthesis gave 36,861 cells (the ECO revision at 800 MHz: 37,028) with 2.6% SLVT, and its own estimate of the layout
missed the clock by 1 ps on the L2 store data outputs. Its report lists the reset register's fanout into the SRAM
address as the worst path (-517 ps), but that is before buffering, which synthesis leaves to the layout.

Path classes
------------

``make ghz-path_classes`` times each class at SS on a stage's database. After placement the clocks are ideal, so
the port paths show only their own delay, after the clock tree and global routing they are timed against the
mean arrival at the registers, as in sign-off.

=======================  ==================  =====================  ==================================================
class                    placement (ideal)   global route (tree)    worst end after global routing
=======================  ==================  =====================  ==================================================
LSU inputs               +91.5 ps            +5.8 ps                ``lsu_req_wdata[0]`` to ``s1_insert[0]``
``lsu_req_valid``        +79.2 ps            +41.1 ps               ``lsu_req_valid`` to ``s1_insert[23]``
L2 inputs                +76.4 ps            -16.0 ps               ``l2_fill_id[1]`` to ``u_miss_unit.beat_entry[1]``
``l2_miss_ready``        +79.1 ps            +16.7 ps               ``l2_miss_ready`` to the offer clock gate's enable
LSU outputs              +194.8 ps           +124.1 ps              ``lsu_rsp_data[46]``
L2 outputs               +79.9 ps            -5.1 ps                ``l2_st_data[106]``
SRAM reads               +236.8 ps           +173.8 ps              tag 4 to ``s3_way_valid[4]``
SRAM inputs              +143.9 ps           +85.4 ps               ``fill_read[1]`` to way 7's write data
maintenance counters     +55.4 ps            +18.7 ps               carry of counter 6 into bit 31
clock-gate enables       +158.4 ps           -34.1 ps               ``s1_segment[3]`` to segment entry 20's gate
every path               +55.4 ps            -48.8 ps               ``fill_read[1]`` to ``u_way_5.captured[18]``
=======================  ==================  =====================  ==================================================

The port paths did not come to the -80 ps and -35 ps that the 800 MHz figures foretold. At 800 MHz they had well
over 100 ps in hand, so repair never shortened them, and at 1.0 ns it did. Placed timing at SS was +55.4 ps with
no repair beyond placement's own, inside the 5% of the period that the plan allows.

The classes that lose most between placement and global routing are the clock-gate enables and the paths that hold
repair padded. The clock gate of segment entry 20 is reached at 261 ps, 214 ps before the register that drives its
enable (475 ps), because its 84 flops sit four buffer levels further down. Two hold cells (a BUFx3 and an HB1xp67,
68 ps) sat on ``s1_segment[3]``'s output, ahead of both the compare and the short path into the entry's payload.

Routed layout
-------------

Detailed routing ended with 0 violations, and the routed repair left the flow's timing at +6.7 ps setup and +12.1 ps
hold. Sign-off's slack and electrical checks (``--only slack,electrical,sdc``) passed: func +8.0 ps at SS, +102.7
ps at TT, +157.0 ps at FF, hold +11.1 ps at FF, shift +320.1 ps at SS.

The layout check failed on utilization: 8,020 um² of cells, 49.1% against 48% within a point. Against the final
of release 1.2 (7,926 um²):

================================  ===============  ===============
cells                             final, 800 MHz   speed grade
================================  ===============  ===============
clock tree buffers                1,191, 246 um²   1,579, 277 um²
hold cells at the ends            4,467, 300 um²   4,550, 307 um²
hold cells on branches            606, 35 um²      1,984, 116 um²
rebuilt cones                     424, 43 um²      804, 80 um²
SLVT share                        1.4%             5.9%
cell area                         7,926 um²        8,020 um²
================================  ===============  ===============

The branch hold cells take most of the difference. The floor of 250 ps of setup slack under which an end gets its
hold delay on a branch counted 1,513 ends as setup-critical at 1.0 ns (182 at 800 MHz), and each of their branches
is padded to 35 ps. The timed clock tree split its leaves into 1,130 buffers where the final's had 843. The fixes are
in the run record of the speed grade's area.
