Final revision: layout and sign-off
===================================

The final revision (store-to-load forwarding, ``eco/final.patch``) was synthesized from the patched copy and built
with the base's scripts in the base's floorplan, on the offset strap grid. Synthesis gave 37,016 standard cells
against the base's 35,573 (4.1% more, 73 more flops). The whole sign-off ran with ``--record`` on commit a33e45b
and ended::

   SIGNOFF PASS fantail_l1d_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check compared the final's routed DEF with the base's and found no change to the ports, pin shapes, pin
order or outline. The die-area goal was judged (43,762 um², at most 43,762).

=================================  ===========================  ===========================
figure                             base (signoff_03)            final (this run)
=================================  ===========================  ===========================
func setup WNS, SS / TT / FF       +175.7 / +297.5 / +356.6 ps  +113.2 / +283.5 / +350.3 ps
func hold WNS, SS / TT / FF        +31.9 / +20.8 / +13.8 ps     +32.6 / +18.2 / +9.6 ps
shift setup WNS, SS / TT / FF      +482.4 / +698.8 / +818.9 ps  +528.4 / +747.2 / +869.6 ps
TNS, both modes, every corner      0                            0
global route, edges over reserve   2                            9
router violations, DRC, LVS        0, 0 beyond stock, pass      0, 0 beyond stock, pass
IR drop, VDD / VSS                 0.63% / 0.74%                0.58% / 0.74% (estimate)
utilization (layout check)         44.4%                        45.2%
SLVT share                         3.3%                         1.0%
cells, synthesis                   35,573                       37,016
clock mean arrival, SS / TT / FF   363 / 272 / 220 ps           388 / 289 / 233 ps
port skew at SS                    13.5 ps                      9.1 ps
power (workload, TT)               145.6 mW                     145.9 mW
access_rate_pct, load_gbps         99.98, 3.199                 99.98, 3.199
mutants, coverage                  30 of 30, 20 of 20, 100%     30 of 30, 20 of 20, 100%
=================================  ===========================  ===========================

The final's func setup WNS at TT and FF lies on the output ``l2_st_data[124]`` (+283.5 and +350.3 ps). This table
first gave the register endpoints' slack there (+299.9 and +357.7 ps); it was corrected when the clean-clone run of
``signoff_05_clean_clone`` showed the difference, on the same layout.

The function checks ran on the final's own testbench (the patched copy): twelve runs pass, lines 619 of 619 and
branches 228 of 228 covered. The layout check holds the final's 24 macros to the base's places and orientations and
passes that item. It fails one item, the utilization target: 45.2% against 48%. The outline was sized for 8% more
logic and the drop came out at 4.1%, while the outline is frozen for both revisions and nothing is added to reach a
size, so the miss stands in ``signoff/pending``.

A first whole run of the final, before the final's testbench was in the patch, passed every layout and timing
check and failed only the bench-based checks on the base's testbench, which expects the base's replay timing. The
layout check first read the routed chain 2 as broken, because repair had put a ``CKINVDCx20`` on a scan link, and
the check now follows the kit's clock inverters and buffers. Timing on SRAM paths rests on the typical-only SRAM
views and the IR drop on a feed at every M7 pin shape, so both are estimates.

Worst paths
-----------

Places are cell origins in um from the die's south-west corner.

Worst setup path, ``func`` at SS, +113.2 ps. It is the search for the lowest free entry of the segment buffer, a
chain of 27 AND gates over the entries' valid bits, ending at the enable of entry 38's clock gate::

   Startpoint: u_segment_buffer.entry_valid[1]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_segment_buffer.g_entry[38].u_clock_gate.u_icg (rising clock gating-check end-point clocked by clk)
                    0.0255    0.0008    0.4137 ^ u_segment_buffer.entry_valid[1]$_DFF_P_/CLK
          6.4379    0.0741    0.0956    0.5093 v u_segment_buffer.entry_valid[1]$_DFF_P_/QN
          1.0903    0.0213    0.0354    0.5726 ^ _41198_/Y (AND3x1_ASAP7_75t_L)
          ...       (24 more AND2 and AND3 stages of 25 to 37 ps)
          0.9734    0.0222    0.0300    1.2529 ^ _46400_/Y (AO32x1_ASAP7_75t_L)
         14.2214    0.0515    0.0392    1.2921 ^ _46401_/Y (AND2x4_ASAP7_75t_L)
                    0.0576    0.0098    1.3019 ^ u_segment_buffer.g_entry[38].u_clock_gate.u_icg/ENA
                    0.0214    0.0008    1.4895 ^ u_segment_buffer.g_entry[38].u_clock_gate.u_icg/CLK
                                        0.1132   slack (MET)

The valid flop and the chain lie together in the east spine (267.1, 43.2 down to 267.2, 30.5), and the gate of
entry 38 is 64 um further east (331.3, 57.0). What limits the path is the ripple: synthesis built the
lowest-free-entry priority as a linear chain of 27 gates (about 790 ps), and the clock gate is clocked 75 ps before
the registers' mean arrival. The logic is the base's and was not touched by the drop, and in the base it is not
the worst path. The next fix, if needed, is in the segment buffer's RTL: a lookahead (parallel prefix) over the 40
valid bits, or the free entry computed one cycle early, since the valid bits change only on an insert or a
remove, which drain the pipeline.

Worst hold path, ``func`` at FF, +9.6 ps. It runs from the maintenance pin ``mnt_addr[2]`` (east edge, 412.5, 12.7)
to its port register ``u_maint.address_held[2]`` (409.8, 28.4)::

   Startpoint: mnt_addr[2] (input port clocked by clk_mnt)
   Endpoint: u_maint.address_held[2]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk_mnt)
                    0.0004    0.2027 ^ u_maint.write_data_held[19]$_DFFE_PP_/CLK   (reference arrival)
                              0.0000    0.2027 v input external delay
          2.3727    0.0195    0.0179    0.2266 v input443/Y (HB1xp67_ASAP7_75t_L)
          0.5513    0.0058    0.0152    0.2418 v _59711_/Y (AO32x1_ASAP7_75t_L)
          0.6680    0.0047    0.0100    0.2517 v hold15553/Y (BUFx2_ASAP7_75t_L)
                    0.0007    0.2287 ^ u_maint.address_held[2]$_DFFE_PP_/CLK
                              0.0080    0.2367   clock uncertainty
                              0.0055    0.2422   library hold time
                                        0.0096   slack (MET)

The port's minimum input delay is 0 against the reference register of ``clk_mnt``, and the capture register's
clock arrives 26 ps after that reference, so the repair's hold buffer and the input buffer leave 9.6 ps. What
limits it is the offset of this register from the mean ``clk_mnt`` arrival. The next fix, if the tile's budget
calls for more, is a larger hold margin on the port inputs in the flow.
