Derivative with 256-bit data SRAMs: first placement
====================================================

The first layout of the derivative used the flow patch as first written: eight fakeram7_256x256 in four facing
pairs, channels of 12.542 um that leave the spine at the final's place (159.408 to 272.916 um), the tag block,
pins and grid of the final, and a trial core of 430.056 x 101.79 um (377 rows, die 432.216 x 103.95 um). The
netlist was the derivative's RTL patch as it stood, 44,256 cells from synthesis with 11,976 flops. Every floorplan
and placement item of the layout check passed, and the 777 north and south pins came out at the final's x positions
on M5 (compared pin by pin with the ECO revision's routed DEF, none differs).

Placement met timing at SS with ideal clocks (``doc/layout_w256_01_place.png`` shows its cell density), but global
routing failed::

   worst slack max 79.1            (detailed placement, SS, u_way_2.hit_s3 to merge_data[104])
   M2   447921   217689   48.60%   5 / 0 / 4787
   M4   514743   337963   65.66%   4 / 0 / 4073
   M6   914409   562194   61.48%   2 / 0 / 7125
   [ERROR GRT-0116] Global routing finished with congestion.

Cause
-----

Of the 16,337 tracks of overflow, 87% lay between x = 260 and 320 um, over way 4 and in both bands at the east end of
the spine, almost all horizontal. The nets on those edges were mostly SRAM read data (``rd_out`` of ways 4 to 7) and
the write data that the spine drives to the east SRAMs. The loads of the read data showed why: the select, merge,
bypass and capture logic of ways 4 to 7 stood in the spine, south of the tag block, and not in channels 2 and 3.

=======  ============================================  ===========================
way      x of the read-data loads, 10%, median, 90%    channel of the way
=======  ============================================  ===========================
0, 1     40 to 43, 69 to 70, 164 to 167 um              34.3 to 46.9 um
2, 3     89 to 121, 116 to 123, 161 to 162 um           113.5 to 126.0 um
4 to 7   185 to 189, 220 to 223, 263 to 265 um          306.2 to 318.7, 385.3 to 397.9 um
=======  ============================================  ===========================

So 4 x 256 read-data wires and their cones ran 50 to 200 um along the strip. The logic of a way (its 256 capture
flops and the fan-in cones back to the SRAM pins, found by tracing from the flops) is about 400 um², so a pair needs
about 800 um² against 885 um² of rows in a channel. At the placer's target density of 0.60 a channel holds about
530 um² of it, and the rest has to go somewhere.

Timing-driven placement was the first suspect, since the 256-bit OR chain of the way select is the worst path.
A run with the placer's timing mode off (our build only, not in the patch) left the east ways' logic in the spine
as well (median x of the read-data loads 246 to 249 um), with 8,528 tracks of overflow and +95.9 ps after detailed
placement. The pull is not timing but the structure: a way's cone has only its two-pin read nets to the channel,
and the 33 um macro between channel 2 and the spine is a density barrier that the cones of ways 4 to 7 do not
cross once they have spread from the centre.

Fix
---

The next run holds each way's 256 capture flops in its channel during global placement (run record of the held
capture registers).

=================================  ======================  ======================
figure                             timing-driven (flow)    timing mode off
=================================  ======================  ======================
worst setup, global placement      -150.9 ps (scan_en)     (not read)
worst setup, detailed placement    +79.1 ps                +95.9 ps
worst hold, detailed placement     -5.9 ps (ideal clocks)  -4.5 ps (ideal clocks)
cell area, utilization (placed)    8,444 um², 45.5%        (not read)
density: channels, spine north     45%, 54%                (not read)
global-route overflow              16,337 tracks           8,528 tracks
wire length, global route          1,289,629 um            1,353,325 um
=================================  ======================  ======================

As in the base, the negative slack after global placement is all on ``scan_en``, which the repair before
legalization buffers. Hold is read before the clock tree.

Not checked
-----------

Global routing failed, so nothing after it ran: no repair on global-route parasitics, no path classes on
global-route parasitics, no IR drop. The spare reach (21.2 um, at most 22) was read on the detailed placement, not on
a routed layout.
