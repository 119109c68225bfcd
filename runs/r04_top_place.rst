======================================
r04: top placed on the partition views
======================================

The top (commit 36c86b4) was synthesized with the partition as a box,
floorplanned, given its power grid and scan chains, and placed on the
partition's trial views, which come from the placed partition of r03c
without a clock tree.

The library SRAMs stand upright (84 um tall) because no SRAM may be
rotated by 90 degrees. The floorplan script derives both arrangements
from the built sizes and keeps the smaller die:

============================== ===================== ============
SRAM arrangement               Die                   Area
============================== ===================== ============
taller south strip             243.2 x 341.3 um      83,009 um2
west column, R180 (chosen)     268.6 x 264.1 um      70,923 um2
============================== ===================== ============

A first floorplan with 4.32 um channels and the AHB pins at a corner
overflowed 792 tracks in a scratch global route, mostly in the channels;
with 5.67 um channels, an 8.64 um SRAM pin column and the AHB pins at the
middle of the south edge it overflowed 71 tracks. A try at fencing the
SRAM-side flops into their column lost 159 ps and was dropped.

============================ ===================
Figure                       Value
============================ ===================
die                          269.0 x 269.7 um
channels                     5.67 um
top cells placed             15,882 (5,695 taps)
utilization (with blocks)    82.1%
setup WNS, TNS (SS, func)    +7.9 ps, 0
hold WNS (SS)                +15.6 ps
scan chains                  6 x 374
============================ ===================

.. image:: r04_top_place.png

The worst paths are the functional timing of partition scan outputs to
block scan ports (``u_stream2/scan_out[2]`` to ``scan_out[34]``, 7.9 ps).
Only func mode at SS was timed; the views are trial views without a clock
tree.
