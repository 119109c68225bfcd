=====================================
r08: top clock trees and repair
=====================================

The top was placed again on the views of the routed partition (r06b,
``make views-stream``) and taken through the clock trees, repair in all
three modes and global routing (``make route-top``). The run stopped at
global routing, with gcell edges over capacity and hold buffers at three
times the requirement's share, so it was not detailed-routed, filled or
streamed to GDS, and sign-off was not run on it.

Placement on the routed views met setup by 34.6 ps (SS, func, ideal
clocks), against 7.9 ps on the trial views of r04, and the floorplan and
scan check still passes:

::

   PASS floorplan and scan targets

The partitions split the top sample registers into the south strip, three
channels and two side columns, and a single tree over them came out with
up to 500 ps of skew. Each region now gets a tree of its own under one
driver, the drivers are balanced from the merge gate of the sample
controller, and each partition's ``clk`` pin is then delayed by clock
buffers until its registers, at the insertion that its view gives, meet
the mean of the top registers that its pins reach. The channel regions of
placement are dropped first, because they filled the channels and pushed
the tree's buffers out of them (skew 88 ps in one channel tree before,
under 6 ps after). The library SRAMs hang on register leaves. The latencies
in ps from ``4_1_cts.clock.rpt``, late at SS and early at FF, are:

::

   cts: u_stream0 clk delayed by 4 buffers toward 541.6 ps, the mean of 256 top registers
   ss u_stream0        clk pin  363.1  inside  184.4  registers  547.4  top registers  541.6
   ss u_stream1        clk pin  372.3  inside  184.5  registers  556.8  top registers  542.8
   ss sample registers 2149 pins  min  532.9  mean  541.2  max  562.6
   ss library SRAMs       2 pins  min  563.6  mean  565.5  max  567.3
   ff u_stream0        clk pin  197.2  inside   94.2  registers  291.5  top registers  311.9
   ff sample registers 2149 pins  min  305.4  mean  312.7  max  323.8

Across the boundary the skew is 0 to 14 ps at SS; at FF the partitions
come 17 to 25 ps before the top registers, since the delay is set at SS.

Repair after the tree now times shift and capture beside func, each mode
with a scene at both corners (flow/rishi_cdeq/modes.tcl), so that the
nets that only the test modes switch are repaired too. The shift miss of
r07 on ``test_mode`` into the shift gate of ``u_stream3`` and a capture
miss of 276 ps on ``scan_en`` into the partitions' ``scan_en`` pins were
both repaired (scene lines before and after repair, placement estimates):

::

   ss_shift     setup   -123.4 ps, hold   -198.8 ps
   ss_capture   setup   -276.5 ps, hold    -61.6 ps
   ss_shift     setup    282.8 ps, hold     21.7 ps
   ss_capture   setup    -10.6 ps, hold     21.7 ps

The cost is hold. The tree puts the top sample registers 540 ps behind the
port at SS, and the port budgets count from a reference pin at the mean
clock arrival, which shares no path with the registers for pessimism
removal. With 5% derates early and late, every input register loses about
a tenth of the latency to hold. Before repair func hold was -61.5 ps at
SS and -50.6 ps at FF, and the ends left by a first trial repair were the
``rx_`` inputs into the first port registers (``rx_data[56]`` into
``u_rx_port0``, -51.7 ps at SS). Hold repair
after the tree added 3,071 buffers, and hold repair on the global routes
2,695 more for 140 endpoints; which paths took the second lot was not
analysed. The global routes overflowed by 55 tracks before that second
repair and 61 after it, all along the SRAM pin column and the west column
(x 20 to 39 um), where r04 already saw 71 tracks at placement. The step now
stops on any overflow, which the router leaves over without an error.

The figures are listed in the following table. r04 is the placement on
the trial views; the other columns are this run. Setup and hold are the
worst over the scenes named.

================================== ============ ============ ============ ============
Figure                             r04 placed   r08 placed   r08 tree     r08 global
                                                             repaired     routes
================================== ============ ============ ============ ============
setup SS, func (ps)                +7.9         +34.6        -10.5        -7.0
setup SS, shift (ps)               -7.8 (r07)   not timed    +282.8       +251.8
setup SS, capture (ps)             +7.9 (r07)   not timed    -10.6        -7.0
hold SS, all modes (ps)            +15.6        +15.6        +21.7        +28.9
hold FF, func / shift (ps)         -11.6 (r07)  not timed    +7.2 / +2.2  +8.1 / +1.1
overflow (tracks)                  71           not run      not run      61
cells, taps excluded               n/a          9,923        n/a          15,942
hold buffers                       0            0            3,071        5,795
hold buffer share of cell area     0            0            n/a          24.5%
SLVT share of cells                2.2%         1.8%         n/a          6.2%
top sample latency SS (ps)         ideal        ideal        533 to 563   not measured
================================== ============ ============ ============ ============

.. image:: r08_top_route.png

The picture shows the top of r08 at global routing, without routes or the
supply grid: the four partitions, the two library SRAMs in the west
column and the top cells in the strip, channels and columns.

The clock tree took 5 s, repair 41 s and global routing 24 s, on 8
threads. Left open: the hold buffer share (24.5% against the
requirement's 8%), the overflow in the SRAM pin column, setup of -7.0 ps
from the block port into ``u_stream2/scan_in[0]`` in func and capture, and
every later step (detailed routing, fill, final database, GDS). Sign-off's
slack, electrical, clocks, placement, routing, macros, grid, ir and power
were not run, because no routed layout exists; none of them counts as
passed. The top's latency is the lever for the hold share: the tree from
the port to the controllers takes 230 ps and the tree from the merge gate
to the region drivers about 170 ps at SS.
