Derivative with 256-bit data SRAMs: capture registers held in the channels
===========================================================================

In the first placement the logic of ways 4 to 7 went into the spine, up to 200 um from its SRAMs (run record of
the derivative's first placement). The flow now places the 256 capture flops of each way (``captured`` and
``captured_other``) in its channel after the taps, two a row beside the SRAM's pin edge, bit i in row i from the
bottom of the SRAM, so that each bit stands level with its read pins. They stay fixed through global placement and
are released for the repair and legalization (``flow/tapcell.tcl``, ``flow/repair.tcl``). Netlist, outline and
every other setting are those of the first run.

The way logic then stayed at its pairs (``doc/layout_w256_02_place.png``). The placed design met timing by more,
but global routing failed again::

   class data SRAM to capture      745.0 ps  u_way_7.u_sram.u_ram/rd_out[191] -> u_way_7.captured[63]$_DFFE_PP_/D
   class all                        94.8 ps  s2_gsid[5]$_DFF_P_/QN -> s3_forward_select[53]$_DFF_P_/D
   M3   660344   346546   52.48%   0 / 4 / 3366
   M6   914409   642194   70.23%   2 / 0 / 4256
   Total                           9 / 10 / 18658

=======  ===========================================  ===========================================
way      read-data loads, 10%, median, 90% (first)    read-data loads, 10%, median, 90% (held)
=======  ===========================================  ===========================================
0, 1     40 to 43, 69 to 70, 164 to 167 um             10 to 11, 30 to 40, 39 to 44 um
2, 3     89 to 121, 116 to 123, 161 to 162 um          111 to 121, 116 to 123, 118 to 136 um
4, 5     189, 220 to 222, 263 to 265 um                300 to 313, 309 to 316, 311 to 323 um
6, 7     185 to 189, 221 to 223, 263 to 265 um         386 to 392, 391 to 398, 407 to 412 um
=======  ===========================================  ===========================================

Cause
-----

The overflow moved into the two inner channels (1 and 2), and about 70% of it there is vertical, between 24 and 54 um
above the bottom of the SRAMs. The flops fill 5.4 um of each 10.5 um row in the read-pin band (the lowest 37 um of
the SRAM), so the select, merge and bypass cones went up into the rows beside the write pins, 30 to 40 um above
their flops, and every bit now runs up and down the channel. The bands overflow horizontally at both ends of the
spine as before, where the 256-bit write data and way-select chain of each side cross the 33 um macro of way 3 or 4
on M6 and the bands.

A pair's logic is about 800 um² (run record of the derivative's first placement) and the channel holds 885 um² of
rows. At the placer's density of 0.60 a channel for two ways would be about 800 / 0.60 / 84 + 2 = 18 um wide, and
four of them need about 22 um more than the 50 um that the ways leave with the spine at the final's width. To see
whether that is the limit, one run in our build only (not in the flow patch) widened the channels to 18.0 um and
narrowed the spine to 170.424 to 261.900 um. The vertical overflow fell from 7,780 to 1,744 tracks, but the
horizontal overflow at the ends of the narrower spine rose, and the run failed as well.

==================================  =====================  =====================  =====================
figure                              free placement         held, 12.54 um         held, 18.0 um
                                                           channels               channels (trial)
==================================  =====================  =====================  =====================
worst setup, placed (SS, ideal)     +79.1 ps               +94.8 ps               +95.4 ps
data SRAM to capture, placed        +639.2 ps              +745.0 ps              +755.2 ps
cell area, utilization (placed)     8,444 um², 45.5%       8,672 um², 46.8%       8,708 um², 47.0%
density: channels, spine north      45%, 54%               54%, 59%               (not read), 56%
SLVT share (placed)                 4.8%                   15.6%                  (not read)
overflow, horizontal (M2, M4, M6)   15,985                 10,878                 13,518
overflow, vertical (M3, M5, M7)     352                    7,780                  1,744
wire length, global route           1,289,629 um           1,526,666 um           1,574,779 um
==================================  =====================  =====================  =====================

The timing is after detailed placement with ideal clocks on placement parasitics (``make path_classes``). After the
tree and hold repair the held layout has 9,120 um² of cells, 49.2% of the free area.

What follows
------------

With the spine at its width, neither placement routes. The horizontal deficit at the east end of the spine is
about 50 tracks a cut in the held layout (6,965 tracks over the 140 gcell columns from x = 260 to 340 um), which
is about 1.1 um of band height at the 45 to 50 horizontal tracks that each micrometre of band offers after the
reserves. The vertical overflow inside the channels is the next run's
subject (run record of the vertical reserve).

Not checked
-----------

Global routing failed in all three runs, so nothing after it ran. The 18 um channels break the plan's spine and are
only a measurement. The spare reach on the held layout was read on the detailed placement (21.6 um, at most 22).
