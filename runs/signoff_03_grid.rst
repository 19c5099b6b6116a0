Base sign-off on the offset strap grid
======================================

The M5 VDD straps now stand 2.7 um from the VSS straps (run record "Global-route edges over the reserve"), and the
testbench gained the checks that catch mutants 15 and 17. The base was rebuilt from its frozen RTL in its frozen
outline and the whole sign-off ran on it with ``--record`` (commit a54db49, whose layout scripts are those of
bc7e5c2). It ended::

   SIGNOFF PASS fantail_l1d: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The die-area goal of the locked limits was judged (``die_area_um2`` 43,762, at most 43,762), as were the access
rate and the IR share of the block.

=================================  ===========================  ===========================
figure                             signoff_02 (side by side)    this run (offset straps)
=================================  ===========================  ===========================
func setup WNS, SS / TT / FF       +174.2 / +279.9 / +333.3 ps  +175.7 / +297.5 / +356.6 ps
func hold WNS, SS / TT / FF        +34.1 / +20.8 / +13.9 ps     +31.9 / +20.8 / +13.8 ps
shift setup WNS, SS / TT / FF      +462.2 / +678.4 / +798.7 ps  +482.4 / +698.8 / +818.9 ps
TNS, both modes, every corner      0                            0
global route, edges over reserve   22                           2
router violations, DRC, LVS        0, 0 beyond stock, pass      0, 0 beyond stock, pass
IR drop, VDD / VSS                 0.74%                        0.63% / 0.74% (estimate)
utilization, SLVT share            44.3%, 2.9%                  44.4%, 3.3%
cells, synthesis / after layout    35,573 / 47,938              35,573 / 47,386
clock latency at SS, port skew     385 ps, 12 ps                363 ps, 13.5 ps
power (workload, TT)               145.6 mW                     145.6 mW
mutants, coverage                  28 of 30, 20 of 20, 100%     30 of 30, 20 of 20, 100%
=================================  ===========================  ===========================

The own checks passed on the same layout: layout check 11 of 11, clock report (largest offset 15.3 ps against
62.5 ps), scan shift through all 8 chains, four-state simulation. ``runs/signoff.csv`` holds this run's figures.
Timing on SRAM paths rests on the typical-only SRAM views and the IR drop on a feed at every M7 pin shape, so both
are estimates.

Worst paths
-----------

Places are cell origins in um from the die's south-west corner.

Worst setup path, ``func`` at SS, +175.7 ps. It starts at ``l2_fill_valid`` (south edge) and ends at the enable of
the clock gate of refill-buffer entry 0, a clock-gating check::

   Startpoint: l2_fill_valid (input port clocked by clk)
   Endpoint: u_miss_unit.g_fill[0].u_clock_gate.u_icg (rising clock gating-check end-point clocked by clk)
                    0.0031    0.3890 ^ g_request[1].addr[33]$_DFF_P_/CLK   (reference arrival)
                              0.6250    1.0140 ^ input external delay
          4.0063    0.0769    0.0564    1.0888 ^ input165/Y (HB1xp67_ASAP7_75t_L)
          6.2015    0.0494    0.0637    1.1525 ^ _39691_/Y (AND3x2_ASAP7_75t_L)
         12.2465    0.0853    0.0692    1.2217 ^ _39692_/Y (AND3x2_ASAP7_75t_L)
                    0.0873    0.0075    1.2292 ^ u_miss_unit.g_fill[0].u_clock_gate.u_icg/ENA
                    0.0089    0.0003    1.4987 ^ u_miss_unit.g_fill[0].u_clock_gate.u_icg/CLK
                             -0.0538    1.4049   library setup time
                                        0.1757   slack (MET)

=====================  ==============  ==========  ==========================================================
stage                  place (x, y)    delay (ps)  remark
=====================  ==============  ==========  ==========================================================
input buffer           162.6, 36.7     56          a small hold-friendly buffer on the pin's net
fill decode            166.4, 58.1     64 + 69     ``l2_fill_valid`` with the refill count, in the west spine
                       162.5, 55.1
clock gate             131.2, 7.3      8           refill-buffer entry 0, under way 3's band
=====================  ==============  ==========  ==========================================================

Three gates lie behind the pin, so logic is not the limit. The gate's clock pin sits at the top of its branch and
sees the clock 140 ps before the registers' mean arrival, from which the L2 budget of 625 ps counts, and the enable
travels about 80 um from the spine to the gate. If this path ever limits, the next fix is to place the refill
buffer's gates beside the fill decode in the west spine, or to clone the decode next to each gate.

Worst hold path, ``func`` at FF, +13.8 ps. It is a scan stitch between two counter flops of the maintenance unit::

   Startpoint: u_maint.g_counter[3].value[22]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_maint.g_counter[5].value[30]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
                    0.0155    0.0020    0.2040 ^ u_maint.g_counter[3].value[22]$_DFF_P_/CLK
          3.1836    0.0236    0.0354    0.2394 v u_maint.g_counter[3].value[22]$_DFF_P_/QN
                    0.0236    0.0005    0.2398 v u_maint.g_counter[5].value[30]$_DFF_P_/SI
                    0.0170    0.0012    0.2335 ^ u_maint.g_counter[5].value[30]$_DFF_P_/CLK
                              0.0080    0.2415   clock uncertainty
                             -0.0215    0.2200   clock reconvergence pessimism
                              0.0060    0.2260   library hold time
                                        0.0138   slack (MET)

The two flops lie 4.5 um apart in the north spine (228.9, 76.7 and 226.3, 80.7), behind the gates of counters 3 and
5, which hang from one leaf buffer. The capture clock comes 29 ps after the launch clock (the second gate's branch
is one buffer longer), against 35 ps of clock-to-output and wire. The 8 ps hold uncertainty and that skew limit it.
If a later layout pushes such a stitch below zero, the next fix is a hold buffer on the SI pin, which the repair adds
when its margin sees the miss.
