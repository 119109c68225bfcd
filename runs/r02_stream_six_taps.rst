=====================================
r02: partition placed at six taps
=====================================

The first run of the partition flow (commit fd33bde, ``EQ_TAPS`` = 6)
took 19,776 cells through floorplan, pins, bank SRAMs, taps, power grid,
scan swap, global placement, stitching of 12 chains and detailed
placement, in 18 s on 8 threads.

============================ ===================
Figure                       Value
============================ ===================
die                          191.9 x 49.7 um
placed cells                 22,129 (1,200 taps)
utilization                  46.0%
setup WNS, TNS (SS, func)    +4.8 ps, 0
hold WNS (SS)                -10.8 ps
SLVT share                   12.9%
============================ ===================

The worst path ran from the input register through the pre-add sums
(4.8 ps, 15 levels of full adders). The worst hold paths were
``bank_wr_data`` into the SRAMs, which no stage repairs yet. Equivalence
of the placed netlist against the RTL, with ``scan_en`` held at 0, passed.
The run accepted the flow's stage order and floorplan scripts.
