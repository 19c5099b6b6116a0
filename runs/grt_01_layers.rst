Global routing resources
========================

The first global route kept the platform's reserve of 25% on every layer and ended with overflow against that
reserved capacity::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              402354        136545           33.94%             2 /  0 / 552
   M4              453476        232274           51.22%             2 /  0 / 883
   M5             1061187        182451           17.19%             0 /  0 /  0
   M6              679028        367568           54.13%             2 /  0 / 1329
   M7              687727        131975           19.19%             0 /  0 /  0
   [INFO GRT-9010] 1977 gcell edges exceed the adjusted capacity by 2040 tracks; all have free tracks.

Every overflowing edge was horizontal. Sorted by place, 1,194 tracks lay within the height of the SRAM row and 827
in the south band, most of both between x = 250 and 300 um, which is the east half of the spine and way 4. Over
the SRAMs only M5 to M7 are free, so M6 is the only horizontal layer there, and it carries the east-west buses
between the ways and the spine. The vertical layers M5 and M7 were under 20% used.

M6 has no cell pins and takes vias only from M5 and M7, so it needs little of the reserve that the router keeps
for pin access. We cut its reserve to 10% and that of M4 to 20%, and left M2, where most pins are reached, and
the vertical layers at 25% (``flow/global_route.tcl``).

=======================  ==================  ==================
figure                   25% on all layers   M4 20%, M6 10%
=======================  ==================  ==================
overflow (tracks)        2,040               20
M6 usage                 54.1%               42.8%
wire length              848,750 um          836,279 um
worst setup (SS)         +105.3 ps           +122.2 ps
worst hold (FF)          +15.0 ps            +15.0 ps
=======================  ==================  ==================

The timing is on global-route parasitics after the flow's repair. The remaining 20 tracks are over the reserve
only, and the detailed router closed them. Its 16 markers are all at SRAMs that abut (see ``route_01``).
