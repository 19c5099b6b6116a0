Derivative with 256-bit data SRAMs: way select across the spine
================================================================

The rewritten RTL captures each way's word in word order, so a way has one 256-bit register ``captured`` and no
other chunk. Synthesis gave 40,401 cells. The flow patch now holds each bit of ``captured`` in the row of its own
read pin (``rd_out[j]``), one or two flops to a row over the lowest 37 um of the SRAM, because each flop now takes
the data of one pin. The old registers of bit i took both pins of that bit, 18.4 um apart, which sent every bit up
and down the channel (run record of the vertical reserve). The outline of 381 rows and the rest of the floorplan
are those of the run record of the outline. All 2,048 flops were held, and placement met timing at SS
(``doc/layout_w256_05_place.png``). Global routing failed worse than before::

   M2   460785   265025   57.52%   5 / 0 / 7061
   M4   527188   381328   72.33%   4 / 0 / 6073
   M6   925764   669136   72.28%   2 / 0 / 9618
   Total                           11 / 6 / 24293
   [ERROR GRT-0116] Global routing finished with congestion.

Cause
-----

The router counted 2,176 nets that must cross the east edge of the spine (x = 273.0 um) against about 1,855
horizontal tracks over the whole height. We traced every signal net across that line on the layout after the tree
(2,290 nets) back to named registers, pins and SRAM pins. 578 of them carry way-select terms of ways 0 to 3
eastwards, though the load data and merge registers that they end at stand in the spine.

Synthesis builds the way select of each bit (eight terms, one a way) as one tree, and groups the terms of both
halves of the strip in the same gates. For bit 5, ways 0, 2 and 3 meet in an OA332 in channel 1 (x = 111 um), whose
output is buffered across the spine to an OA331 at x = 324 um in channel 2 that also takes ways 6 and 7. Way 1
joins ways 4 and 5 in an OA332 at x = 298 um, and the last gate stands in the spine at x = 265 um. Each bit
therefore crosses the east end of the spine about four times, where the RTL's chain (ways 0 to 3 into
``chain_west``, ways 7 to 4 into ``chain_east``, one OR in the spine) needs one crossing. Placement can't mend this,
since a gate that takes terms from both halves makes wires cross the spine wherever it stands.

Trial with the halves kept
--------------------------

In our build only (``build/w256_pd/b``, not in any patch), ``chain_west`` and ``chain_east`` were marked
``(* keep *)`` in the RTL, so that synthesis builds each half from its own ways and joins them once. That cost 780
cells and 51 um² in synthesis. Global routing then passed with no edge over the real capacity, and with the wire
length down by a third::

   M4   527188   293919   55.75%   1 / 0 / 83
   M6   925764   506571   54.72%   1 / 0 / 39
   Total                           4 / 1 / 190
   [INFO GRT-0018] Total wirelength: 1017285 um
   class data SRAM to capture      820.5 ps  u_way_4.u_sram.u_ram/rd_out[30] -> u_way_4.captured[30]$_DFFE_PP_/D
   class all                        92.9 ps  l2_miss_ready -> u_miss_unit.l2_miss_addr[21]$_DFF_P_/D

The repair of the global-route stage buffered 217 nets (53 slew violations, and nets that met their limit too
narrowly for the router's estimate), where the run of 381 rows in the run record of the outline buffered 1,791
nets on 1,561,172 um of wire. After that repair 129 gcell edges stood one track over the reserve, none over the
capacity.

===================================  =========================  =========================
figure (381 rows)                    one way-select tree        halves kept (trial)
===================================  =========================  =========================
cells from synthesis                 40,401                     41,181
worst setup, placed (SS, ideal)      +101.6 ps                  +132.7 ps
worst hold, placed (ideal clocks)    -7.5 ps                    -4.4 ps
cell area, placed                    8,382 um², 44.1%           8,169 um², 43.0%
worst setup and hold after the tree  +50.6 ps, +14.9 ps         +80.2 ps, +14.9 ps
cell area after the tree             8,831 um², 46.5%           8,505 um², 44.7%
signal nets across x = 273.0 um      2,290                      1,631
signal nets across x = 160.0 um      2,405                      1,904
global-route overflow                24,293 tracks, failed      190 over the reserve, then 129
wire length, global route            1,557,349 um               1,017,285 um
nets buffered by the stage's repair  (not reached)              217
setup and hold after global route    (not reached)              +92.9 ps, +15.0 ps
cell area after global route         (not reached)              8,692 um², 45.7%
SLVT share                           6.3% (placed)              2.0% (global route)
===================================  =========================  =========================

Fix
---

The fix belongs to the RTL: the two halves of the way select kept as nets (or the ways' chain kept by some other
means), so that no gate takes terms from both sides of the spine. The flow patch has no part in it. The outline from
the trial's cells after global route would be

   H = (25,233 + 8,692 / 0.48) / 430.056 = 100.78 um,

which rounds up to 374 rows (100.98 um). The flow patch keeps 381 rows until the netlist with the fix has been
routed, since the trial's netlist is not the derivative's.

Not checked
-----------

No layout of this run reached detailed routing. The trial's RTL was not run on the testbench or checked for
equivalence, although the attribute changes no function. The nets that the repair buffered in the run of 381 rows
were not traced again, so the drop from 1,791 to 217 is read as coming from the shorter way-select wires without a
proof. The IR drop was not analysed.
