Sign-off in the outline of 359 rows
===================================

Both revisions were laid out in the outline of 359 rows (core 430.056 x 96.93 um, die 432.216 x 99.09 um; run
record "Outline of 359 rows") with the flow at 8 threads, and each went through the whole sign-off run with
``--record``, the base first, since the final's frozen check starts from the base's routed DEF. The RTL of both is
that of release 1.0. The runs ended::

   SIGNOFF PASS fantail_l1d: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fantail_l1d_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The die-area goal was judged on both (42,828 um², at most 42,829), and the final's frozen check found no change to
the ports, pin shapes, pin order or outline against the new base. ``runs/signoff.csv`` holds the new figures.

=================================  ===========================  ===========================
figure                             base                         final
=================================  ===========================  ===========================
func setup WNS, SS / TT / FF       +137.3 / +259.1 / +324.7 ps  +128.2 / +282.9 / +341.5 ps
func hold WNS, SS / TT / FF        +30.6 / +18.2 / +9.7 ps      +32.7 / +20.3 / +9.7 ps
shift setup WNS, SS / TT / FF      +287.8 / +574.8 / +741.5 ps  +497.2 / +718.5 / +847.0 ps
shift hold WNS, SS / TT / FF       as func                      as func
TNS, both modes, every corner      0                            0
global route, edges over reserve   20                           17
router violations, DRC, LVS        0, 0 beyond stock, pass      0, 0 beyond stock, pass
IR drop, VDD / VSS                 0.58% / 0.74%                0.58% / 0.74% (estimates)
utilization (layout check)         46.9%                        48.2%
SLVT share                         0.9%                         1.6%
cells, synthesis / layout          35,573 / 47,712              37,016 / 49,771
clock mean arrival, SS / TT / FF   362 / 274 / 223 ps           412 / 307 / 248 ps
port skew at SS                    10.1 ps                      14.4 ps
power (workload, TT)               145.7 mW                     146.2 mW
access_rate_pct, load_gbps         99.98, 3.199                 99.98, 3.199
mutants, coverage                  30 of 30, 20 of 20, 100%     30 of 30, 20 of 20, 100%
=================================  ===========================  ===========================

WNS counts register and output endpoints. Against release 1.0 (367 rows) the base lost 38.4 ps of setup at SS and
the final gained 15.0 ps. Hold at FF is +9.7 ps on both, on a maintenance input. The shift setup of the base fell
from +482.4 to +287.8 ps. Its worst path is the maintenance crossing from the address held on ``clk_mnt`` into the
read-data register on ``clk``, which is bounded to 1.25 ns in both modes.

The own checks of the routed designs: the layout check passes the final 13 of 13 (48.2% against 48%) and the base
11 of 12, failing only ``utilization/target`` (46.9% against about 44%), which stands as the pending row
``base_utilization``. The clock report, the scan shift of all 8 chains and the four-state simulation pass on both.
``make handoff`` and ``make handoff_check`` pass on both revisions (median clock-to-output at FF, TT and SS of 314,
397 and 544 ps for the base, 344, 438 and 602 ps for the final). Timing on SRAM paths rests on the typical-only SRAM
views and the IR drop on a feed along every M7 strap, so both are estimates.

Worst paths
-----------

Places are cell origins in um from the die's south-west corner.

Base, worst setup, ``func`` at SS, +137.3 ps. It runs from the L2 pin ``l2_miss_ready`` (south edge, 163.5, 0.0)
into bit 31 of the miss request's address register (174.4, 34.0)::

   Startpoint: l2_miss_ready (input port clocked by clk)
   Endpoint: u_miss_unit.l2_miss_addr[31]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
                    0.0261    0.0018    0.3901 ^ s3_wdata[75]$_DFF_P_/CLK   (reference arrival)
                              0.6250    1.0151 v input external delay
          11.9598    0.0241    0.0255    1.0452 v input235/Y (BUFx6f_ASAP7_75t_L)
           7.2214    0.0441    0.0692    1.1144 v _39073_/Y (OA331x2_ASAP7_75t_SL)
          ...       (3 more stages)
          29.5979    0.0328    0.0413    1.2915 v rebuffer5827/Y (BUFx12f_ASAP7_75t_L)
           1.9776    0.0609    0.0222    1.3726 ^ _55929_/Y (OAI21xp5_ASAP7_75t_L)
                    0.0207    0.0017    1.5832 ^ u_miss_unit.l2_miss_addr[31]$_DFF_P_/CLK
                                        0.1373   slack (MET)

The 625 ps L2 budget leaves 585 ps inside the block. The ready selects the next miss request, and it reaches 22 and
then 48 loads through an OR gate and a buffer, 34 um up into the west spine. The capture register sits behind the
miss unit's clock gate and is clocked 57 ps before the reference arrival. What limits the path is that fanout
together with the early capture clock. The next fix, if the tile asks for more, is to clock the miss unit's gated
registers at the mean arrival, which returns up to 57 ps.

Base, worst hold, ``func`` at FF, +9.7 ps, from the maintenance pin ``mnt_wdata[31]`` (east edge, 432.2, 64.2) into
its port register ``u_maint.write_data_held[31]`` (411.2, 79.1)::

                    0.0108    0.0004    0.1924 ^ u_maint.write_data_held[20]$_DFFE_PP_/CLK   (reference arrival)
                              0.0000    0.1924 v input external delay
           1.5237    0.0134    0.0158    0.2145 v input485/Y (HB1xp67_ASAP7_75t_L)
           0.6885    0.0066    0.0140    0.2285 v _46037_/Y (AO32x1_ASAP7_75t_L)
           0.6530    0.0046    0.0102    0.2387 v hold12746/Y (BUFx2_ASAP7_75t_L)
                    0.0123    0.0005    0.2158 ^ u_maint.write_data_held[31]$_DFFE_PP_/CLK
                              0.0080    0.2238   clock uncertainty
                              0.0053    0.2290   library hold time
                                        0.0097   slack (MET)

Final, worst setup, ``func`` at SS, +128.2 ps. It runs from ``lsu_req_valid`` (north edge, 272.8, 99.0) into the
S1 segment register bit 35 (297.4, 94.0), through the request buffer's select::

   Startpoint: lsu_req_valid (input port clocked by clk)
   Endpoint: s1_segment[35]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
                    0.0264    0.0033    0.4396 ^ u_segment_buffer.g_entry[14].segment[24]$_DFF_P_/CLK   (reference)
                              0.5000    0.9396 ^ input external delay
          16.8551    0.0419    0.0285    0.9760 ^ input312/Y (BUFx6f_ASAP7_75t_L)
          ...       (3 stages of select logic)
          18.6880    0.0635    0.0352    1.1224 ^ rebuffer6450/Y (INVx4_ASAP7_75t_L)
          ...       (3 buffers of the select tree, fanout 16 to 34)
           0.7496    0.0203    0.0479    1.3343 ^ _60259_/Y (OA332x1_ASAP7_75t_L)
           1.1399    0.0229    0.0162    1.3505 v _60262_/Y (NAND2xp5_ASAP7_75t_L)
          ...       (4 hold buffers, 97 ps)
                    0.0268    0.0008    1.6385 ^ s1_segment[35]$_DFF_P_/CLK
                                        0.1282   slack (MET)

The select that the valid pin steers reaches about 95 loads through four buffers, and the capture register is
clocked 51 ps before the reference arrival. Four hold buffers (98 ps) sit in front of its D pin, put there by hold
repair for a short path into the same pin. What limits the path is the select's fanout with the hold buffers behind
it. The next fix, if needed, is to move that hold delay onto the short path's own branch, which returns up to 98 ps.

Final, worst hold, ``func`` at FF, +9.7 ps, from ``mnt_wdata[30]`` (east edge, 432.2, 63.2) into
``u_maint.write_data_held[30]`` (409.9, 21.6), with the same structure as the base's: input buffer, hold select and
one hold buffer, against a capture clock 27 ps later than the reference (23 ps in the base). In both revisions what limits hold is the
offset of the maintenance port registers from the mean ``clk_mnt`` arrival. The next fix, if the tile's budget calls
for more, is a larger hold margin on the port inputs in the flow.

The segment buffer's lowest-free-entry search, the final's worst path in release 1.0 (+113.2 ps), now has +163.7 ps
in the final and +140.5 ps in the base, so its RTL fix was not needed.
