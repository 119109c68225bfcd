=====================================
r06: partition routed to GDS
=====================================

The partition of r03c was taken through the clock tree, timing repair,
global and detailed routing, fill and the final database, and streamed to
GDS. From the clock tree on every step loads the slow (SS) and the fast
(FF) corner, and reads the SDC with the tree in place, so that the port
budgets count from the mean clock arrival. The tree is built from
``BUFx12`` cells on the register sinks, with the four clock gates of the
tap combiner kept. The two bank SRAMs are taken off the clock net while the
tree is built and then hung on the nearest free-running leaf:

::

   cts: u_tap_bank.u_bank1.u_ram/clk on leaf clknet_leaf_55_clk, 3.2 um from its nearest register
   cts: u_tap_bank.u_bank0.u_ram/clk on leaf clknet_leaf_52_clk, 7.8 um from its nearest register

The first pass (r06a) repaired hold only behind the tree, on placement
wire estimates with a margin of 10 ps, which took 1,274 hold buffers. Its
first routed report showed setup of +68.7 ps at SS and hold of -3.3 ps at
FF, with clock insertion of 133 ps. Sign-off read the same layout at
+33.2 ps and +6.2 ps, with 195 ps of insertion at the launching register of
its worst path, which ends at the same register. The report had timed the design without the extracted wires, because the
extraction does not reach the timer until it is written and read back as
SPEF. The routed report and the timing views now write and read the SPEF,
and then read +28.2 ps and +5.3 ps, within 5 ps of sign-off.

With 6.2 ps of hold left at sign-off, flat timing at the top, which can
read hold inside a block several picoseconds worse than the block alone,
would leave the worst paths near zero. Hold on global routes had agreed with the
extracted figure (2.6 ps against 5.3 ps), while placement estimates had
read 9.9 ps. The second pass (r06b) therefore repairs hold once more on the
global routes, with a margin of 10 ps, and routes the whole design again:

::

   global route ss: setup 3.0 ps, tns 0.0 ps, hold 31.9 ps
   global route ff: setup 170.7 ps, tns 0.0 ps, hold 9.4 ps

This added 622 hold buffers on 206 endpoints, and left no overflow after
the second global route (90% of capacity in the tightest gcells, between
the two SRAMs). Detailed routing on M2 to M6 ended with no violations, and
filler cells cover every row:

::

   fill: rows 11914.8 um2, cells, taps and fill 11914.8 um2

The sign-off groups slack, electrical, clocks, placement, routing, macros
and grid all pass on r06b:

::

   PASS  slack        54 of 54 items passed, 238 s
   PASS  routing      6 of 6 items passed, 264 s
   PASS  clocks       15 of 15 items passed, 448 s
   figures: ... setup_slack_ns=0.031418 hold_slack_ns=0.008714

The figures of both passes are listed in the following table. Sign-off
figures are the worst over the three modes; the flow's figures are func
mode.

================================== ============ ============
Figure                             r06a         r06b
================================== ============ ============
setup, global routes (SS)          +3.4 ps      +3.0 ps
hold, global routes (FF)           +2.6 ps      +9.4 ps
overflow, global routes            0            0
router violations                  0            0
setup, flow extraction (SS)        +28.2 ps     +22.7 ps
hold, flow extraction (FF)         +5.3 ps      +9.1 ps
setup, sign-off (SS)               +33.2 ps     +31.4 ps
hold, sign-off (FF)                +6.2 ps      +8.7 ps
hold, sign-off (SS)                +19.5 ps     +29.7 ps
clock skew, sign-off               17.5 ps      18.2 ps
clock latency, sign-off (SS mean)  181 ps       181 ps
clock slew at TT, sign-off         55.3 ps      55.1 ps
port skew, sign-off                13.7 ps      14.5 ps
placed cells (no taps, no fill)    30,958       31,580
cell area (taps included)          5,129.9 um2  5,179.7 um2
utilization                        45.3%        45.7%
hold buffers                       1,274        1,896
hold buffer share of cell area     1.9%         2.9%
SLVT share of cells                9.9%         9.7%
clock buffers                      185          185
wire length                        173.3 mm     173.9 mm
================================== ============ ============

.. image:: r06_stream_route.png

The picture shows r06b routed, without the supply grid. The logic stays in
the middle of the core at the placer's density, as in r03, so the routes
from the ``din_`` and ``dout_`` pins cross empty strips of about 20 um at
the west and east edges.

Each of the six steps from the clock tree to the final database took under
11 s, the GDS 7 s and the three timing views about 20 s, on 8 threads;
each sign-off run of the seven groups took 7.5 minutes. The
routed netlist of r06b was proved equivalent to the RTL with scan held off.
Sign-off's drc and lvs also pass on the GDS of r06b, with the bank SRAMs
as black boxes, since the platform has no layout of them:

::

   PASS  lvs          7 of 7 items passed, 86 s
   PASS  drc          3 of 3 items passed, 256 s
           note: the deck ran on 36 of the die's 138 windows; --seed draws others
           note: 26531 markers lie in 10 rules that stock blocks break too, and are not judged

Hold and the port budgets were repaired and checked at the block alone, so
flat timing across the levels is still to come. Sign-off's antenna, power,
ir, corners, parasitics, sdc, constrained, exceptions, crossings and the
function checks were not run on this layout, and drc saw only 36 of the
138 windows. The SRAM views are typical only, so every path through a bank
SRAM is an estimate.
