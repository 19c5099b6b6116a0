Clock tree and scan order
=========================

The first tree was built with the SRAM clock pins taken off the clock net and each hung on the nearest
free-running register leaf afterwards. Setup came out well (+126 ps at SS after repair), but hold repair at FF ran
into its buffer limit::

   [INFO RSZ-0046] Found 8478 endpoints with hold violations.
   ...    0 |       0 |       0 |            0 |    +0.0% | -101.417 | -35319.886 | invalidate_way\[5\]$_DFFE_PP_/SI
   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 10112 buffers

Nearly all of the misses were at SI pins. The chains were stitched by location after global placement, before any
tree existed, so two neighbours on a chain usually hang on different leaves. Their hold check then carries the
on-chip variation of most of a 12-level tree (about 420 ps of insertion at SS), which is far more than a QN to SI
hop can cover. A second fault showed in the skew report. An SRAM clock pin loads 25 fF, about 40 flops, and on a
register leaf it was clocked 572 ps after the clock port while its registers were at 375 ps.

We now regroup each chain after the tree (``flow/post_cts.tcl``). A chain keeps its flops and both ends, and its
inner flops are ordered so that those on one leaf net follow each other. The scan-in pins of 7,223 flops moved,
and the 8 chains now cross 1,349 leaf boundaries instead of about 10,600. For the SRAMs we tried a buffer of
their own on the leaf's parent net (see ``route_01_sram_clock``).

=========================  ==================  ==================
figure                     first tree          chains regrouped
=========================  ==================  ==================
hold endpoints before fix  8,478               2,899
worst hold before repair   -101.4 ps           (not read)
hold buffers inserted      10,112 (limit)      3,599
worst hold after repair    +8.3 ps             +15.0 ps
worst setup (SS)           +126.3 ps           +85.2 ps
movable cell area          8,030 um²           7,518 um²
=========================  ==================  ==================

All figures are on placement parasitics, with both corners loaded. The scan shift simulation (``make scan_shift``)
was not run on this stage's netlist. It passed later on the routed netlist with the regrouped chains.
