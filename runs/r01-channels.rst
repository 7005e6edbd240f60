r01: channel widths and the selector's place
============================================

Stage reached: global route, on the synthesized netlist at ``LAGS`` 32
(24,982 cells, 0.261 mm2 of logic), slow corner, placement seed 1. Run on the
trial netlist before commit 219c741, which holds the settings that came out
of it.

The plan's floorplan had 40 um channels between the macro rows and columns and
put the selector and its block table at the west ends of the channels. Global
route overflowed badly in the read channel between the stripe and previous
rows, which carries both strips' reads and the whole output stream east, and
at the column gaps, where the read multiplexers sit.

The selector came out at 6,768 cells against the planned 3,500 and did not fit
the channel ends, so it moved into a region of its own in the west zone, above
the correlation array. The channels were then widened one at a time, each time
where the congestion map showed the overflow:

=======================  =======================  ====================
rows / column gaps, um   selector                 overflow, gcell edges
=======================  =======================  ====================
60 / 40                  channel ends             3,600
60 / 40                  west-zone region         1,753
80 / 40                  west-zone region         403
80 / 60                  west-zone region         49
read 100, write 80 / 60  west-zone region         1
=======================  =======================  ====================

The last edge over capacity was on met3 at x 27.6 to 55.2 um, y 993.6 to
1,021.2 um, beside the west pins, where the regions covered the pins and the
input registers were pushed to the region edges. A 40 um strip along the west
pins is now kept free for the input stage (see r02).

Timing at placement, ideal clocks, slow corner: WNS 0, TNS 0, worst setup
slack +0.382 ns, worst hold +0.268 ns. The worst paths are the correlation
array's running-sum updates (taps into ``u_corr.lag[k].sum``), 10.8 ns of
adders against 11.28 ns required.

Not checked in this run: clock tree, routing, sign-off.
