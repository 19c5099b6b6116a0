Empty SRAM channels
===================

The channels between the two SRAMs of a way should hold that way's store merge, captured chunk and hit register.
After the first placements they held almost nothing (1% of their area), and the captured flops of way 0 sat in the
south band, up to 40 um from the SRAM pins that feed them.

Three things kept the cells out. The macro placer, even with every SRAM fixed, turns its halo into soft blockages
around the SRAMs, up to 4.8 um wide with the stock halo of 10 um, so the 6 um channels were covered. The global
placer then saw only 7,192 um² of free rows and raised its target density from 0.60 to 0.87 and later 0.99::

   [INFO GPL-0019] Utilization:                    86.162 %
   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.

Our own 50% partial blockages over the channels made it worse. Legalization treats them as full, and moved the
cells that global placement had put in the channels out to the bands (54 um at most), which cost 165 ps. Finally,
once the outline shrank and the rows were fuller, even a halo of 1 um made the macro placer block the channels
again. We now give the macro placer no halo at all, and keep cells 1 um off the SRAMs by cutting the rows. The
partial blockages are gone. A finer bin grid for global placement, which we also tried, changed little once the
blockages were gone, so it was dropped.

===================================================  =======  =============  ===============
settings (outline, halo, channel blockage, bins)     channel  worst setup    max displacement
                                                     density  after placing  in legalization
===================================================  =======  =============  ===============
98.28 um, halo 1 um, 50% partial, 256 bins           1%       -165.0 ps      54.3 um
98.28 um, halo 1 um, none, 256 bins                  21%      +143.4 ps      17.5 um
93.15 um, halo 1 um, none, 256 bins                  2%       +132.7 ps
93.15 um, no halo, none, 256 bins                    33%      +76.9 ps
93.15 um, no halo, none, stock bins                  34%      +65.6 ps       18.4 um
===================================================  =======  =============  ===============

The runs at 98.28 um used an earlier synthesis of the RTL than those at 93.15 um.
The channel density is the cell area over the whole channel, halos included. The congestion at the channel mouths
has not been measured, since there is no global route yet.
