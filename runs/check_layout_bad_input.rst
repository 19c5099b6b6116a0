Layout check and flow stops on bad inputs
=========================================

The layout check and the flow's own stops were each run once on an input that must fail.

A copy of the placed DEF with ``u_way_2.u_sram_odd`` turned from N (R0) to FN (MY)::

   FAIL macros/row: way 2 orientations FN and FN, expected FN (MY) and N (R0)
   10 passed, 1 failed

A missing DEF and a DEF cut off after 300 kB (no COMPONENTS section) both end in ``FAIL input`` with exit 1::

   FAIL input: missing DEF build/flow_scratch/missing.def
   FAIL input: DEF has no COMPONENTS section

An SDC with ``set_false_path -from [get_pins no_such_cell/D]`` stops the flow as the constraints are first read::

   [WARNING STA-0363] pin 'no_such_cell/D' not found.
   constraints name objects that the netlist lacks

A test netlist whose SDC gives the maintenance ports no delay stops the export after global placement::

   [ERROR FLW-0751] 1668 unconstrained endpoints, such as mnt_ack

The same checks pass on the current design. The stops for unconnected supply pins and illegal macros have not yet
been shown failing on a bad input.

The comparison with the base's macro places, which the final revision's layout check adds (``--reference``), was
run on a copy of the final's globally placed DEF with ``u_tag_array.u_tag_0.u_ram`` moved 2 um east and turned
from FN to FS::

   FAIL macros/reference: u_tag_array.u_tag_0.u_ram at (179.66, 28.08, 'FS') instead of (177.66, 28.08, 'FN')
   8 passed, 4 failed

The unchanged DEF passes it (24 macros in the reference's places and orientations).
