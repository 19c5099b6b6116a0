First placement: the tag compare on full adders
===============================================

The first placement of the functional RTL (synthesis of 32,585 cells, outline 430 x 98.28 um) missed the core
clock at the SS corner after detailed placement and setup repair. All of the failing paths start at a tag SRAM and
end at the S3 hit registers, in the spine and in the far data ways.

::

   u_tag_array.u_tag_7.u_ram/rd_out[15] (fakeram7_128x64)     239.8  239.8 v
   _49978_/SN (FAx1_ASAP7_75t_L)                              210.4  582.5 v
   _49979_/SN (FAx1_ASAP7_75t_L)                              332.9  915.4 v
   _50012_/SN (FAx1_ASAP7_75t_L)                              140.7 1056.1 ^
   _50013_/Y (AND4x1_ASAP7_75t_L)                              61.5 1206.1 ^
   s3_hit[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)                        1329.8
   slack (VIOLATED)                                                 -153.6

Synthesis had built the XOR trees of the tag compare and the parity from full adders, used as three-input XORs.
Each one takes 140 to 330 ps at SS with its own slow output, and the repair does not rebuild them. We synthesized
the same RTL with ``FAx1`` barred, at the same area (30,177 um² against 30,158 um² with the SRAMs), and it placed
with positive slack. Synthesis now bars the cell. The RTL has also moved the parity out of the S2 hit AND into S3,
which shortens the same path.

The same run on an early netlist showed the scan enable at -1,506 ps after global placement. The port drove 37
loads straight from the pin, ahead of its input buffer, with 198 fF on a BUFx2. The tree now ends in at most four
buffers that hang behind the port's input buffer, and the repair before legalization buffers its long top nets.

==============================================  ============  ==========  ==========
run                                             worst setup   total       worst hold
==============================================  ============  ==========  ==========
full adders allowed, first RTL                  -153.6 ps     -762.5 ps   -0.4 ps
full adders barred, same RTL                    +128.4 ps     0           -7.6 ps
full adders barred, parity in S3, 93.15 um      +129.9 ps     0           -7.2 ps
==============================================  ============  ==========  ==========

Slacks are after detailed placement, with ideal clocks. Hold is repaired only once the tree is built. The last row
is the current design, in the recomputed outline.
