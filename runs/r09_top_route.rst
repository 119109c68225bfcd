=====================================
r09: top hold, congestion and GDS
=====================================

The top of r08 was rebuilt from synthesis on the views of the routed
partition (``make views-stream``), taken through the clock trees, repair
in all three modes, global and detailed routing, fill and the final
database, and streamed to GDS with the partition's GDS (``make -f
tools/flow.mk DESIGN_CONFIG=flow/rishi_cdeq/config.mk route-report gds``).
Sign-off's slack, electrical, clocks, placement, routing, macros and grid
groups were run on it.

Hold endpoints
==============

r08 ended with hold buffers at 24.5% of the top's cell area against the
requirement's 8%. Hold was listed by endpoint on the tree of r08 before
any repair (placement estimates, 5 ps margin), and the shortfall was
summed by group:

::

   ss        u_rx_port*/D          296 ends  need 17514 ps  worst  -61.5
   ss_shift  u_bridge/D             40 ends  need  3775 ps  worst -135.9
   ss_shift  port ahb_hrdata        32 ends  need  3727 ps  worst -133.9
   ss_shift  partition scan_in      27 ends  need  1798 ps  worst -124.3
   ss_shift  u_bridge/SI             4 ends  need   624 ps  worst -198.8
   ff        u_eq_port*/D          353 ends  need  3031 ps  worst  -17.5

Three causes stand behind these. The input registers of the ``rx_`` ports
lose about a tenth of the clock latency to the 5% derates, because their
budgets count from a reference pin that shares no clock path with them,
and the latency was 541 ps at SS. In shift both top domains run on
``clk_shift0``, but the fabric registers were clocked about 360 ps before
the sample registers, so every path from the fabric domain into the
bridge's sample side and every AHB output missed hold. At FF the
partitions came 17 to 25 ps before the top registers, which the
``eq_`` stage registers behind ``dout_`` paid for.

The sample latency was mostly the port's own tree. It balanced the
strip's controllers against the controller of ``u_stream3``, 200 um north,
so the sample controller's clock gate saw 216 ps before its merge gate
drove anything. The tree script (flow/rishi_cdeq/cts.tcl) now puts a clock
buffer at each clock pin, places the controllers of the sample and fabric
domains beside the ports with root-sized gates, and gives the other sinks
of the strip and of each channel a branch of their own, which is not
balanced against the controllers. The trees across the die get a buffer
at least every 60 um. The fabric domain is delayed behind its merge gate
until its registers meet the sample registers:

::

   cts: u_shift_clock.u_ctrl_fabric.u_merge delayed by 11 buffers to 448.6 ps, against 448.4 ps
   cts: u_stream3 clk delayed by 0 buffers toward 450.4 ps, the mean of 256 top registers
   ss sample registers 2149 pins  min  436.4  mean  448.4  max  464.4
   ff sample registers 2149 pins  min  233.2  mean  240.3  max  252.3

``u_stream3`` now needs no delay buffer, so its channel branch and its
view's 184 ps of insertion set the floor of the top latency with this
floorplan. On the new tree the same listing gave:

::

   ss        u_rx_port*/D          295 ends  need 14626 ps  worst  -48.9
   ss_shift  partition scan_in      15 ends  need   825 ps  worst  -82.7
   ff        u_rx_port*/D          296 ends  need 12558 ps  worst  -41.3
   ff        sram wd_in            112 ends  need   846 ps  worst  -22.8

The bridge, AHB output and ``eq_`` groups are gone. The AHB input
registers now miss by up to 21 ps before repair, against 8 ps in r08,
since the fabric domain is now later.

Hold repair
===========

The kit's delay cells (``HB1xp67`` to ``HB4xp67``, regular Vt), which the
platform's dont-use list bars with every ``*xp*`` cell, are let in for hold
repair alone. In an earlier pass the repair on global routes added 2,315
cells for 142 failing ends with a worst of -16.5 ps. Most went to ends
that met the margin, such as all 384 ``eq_`` stage registers. The router's
repair pads ends that already meet the margin unless told not to. With
that option, set in tools/flow.mk, the same database took 106 cells.
Repair after the tree now adds 779 cells and repair on the global routes
190, all but 25 of them delay cells.

Sign-off of the first routed pass read hold in shift at FF 5.4 ps worse
than its global routes had (-3.6 ps from ``ahb_hwdata[14]`` into
``u_bridge.payload_wdata[14]``), so the margin on global routes is now
10 ps, as in the partition. The same pass failed ``port_buffers`` on
``ahb_haddr[2]``, whose buffer the placement's setup repair had taken out
again. The port buffers that flow/rishi_cdeq/resize.tcl inserts are now
kept.

Congestion
==========

The overflow of r08 lay at the SRAM pin edge and in the SRAM pin column.
Its nets there are the loader's read multiplexers, their ``upper_half``
registers and the setup buffers of the bank write bus (1,200 of them in
the column). The port registers of streams 0 and 1 stand in the west
column beyond the SRAMs, not in the pin column. The pin column was
widened from 8.64 to 12.96 um and the die derived again, and the channels
stay at 5.67 um. Once the port buffers were kept and the hold margin raised,
one gcell edge at the west end of channel 2, where the loader's bank bus
turns in, stayed a track over with free tracks under it. With a fifth of
each layer held back for the detailed router in place of a quarter,
global routing ends with no overflow, and detailed routing with no
violation:

::

   Total          3469266        299641            8.64%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   fill: rows 13787.9 um2, cells, taps and fill 13787.9 um2
   gds: rishi_cdeq, 230 cells merged, empty fakeram7_128x64 fakeram_256x128

Figures
=======

The figures of r08 and this run are listed in the following table. The
global route figures are the flow's on global-route parasitics. The routed
figures are the flow's report on extracted wires, in func mode, and
sign-off's over all three modes.

================================== ============ ============ ============ ============
Figure                             r08 global   r09 global   r09 routed   r09
                                   routes       routes       (flow)       sign-off
================================== ============ ============ ============ ============
setup SS, func (ps)                -7.0         -2.4         +28.1        +30.0
setup SS, shift (ps)               +251.8       +72.2        not timed    +111.0
setup SS, capture (ps)             -7.0         -2.5         not timed    +30.0
hold SS, all modes (ps)            +28.9        +30.0        +11.5 (func) +16.3
hold FF, func and capture (ps)     +8.1         +9.8         +2.6 (func)  +4.9
hold FF, shift (ps)                +1.1         +7.8         not timed    +1.5
overflow (tracks)                  61           0            n/a          n/a
router violations                  not run      n/a          0            n/a
cells, taps excluded               15,942       16,842       16,842       n/a
hold cells (named by the repair)   5,795        969          969          n/a
hold cell share of cell area       24.5%        4.1%         4.1%         n/a
SLVT share of cells                6.2%         3.9%         3.9%         n/a
sample latency SS, flow (ps)       541          448          n/a          n/a
clk_sample mean arrival SS (ps)    not run      n/a          n/a          395
port skew, worst clock (ps)        not run      n/a          n/a          27.9
clock slew at TT (ps)              not run      n/a          n/a          51.2
die (um)                           269.0 x      273.3 x      273.3 x      n/a
                                   269.7        269.7        269.7
================================== ============ ============ ============ ============

The hold cell count takes the cells that the repair named, as the routed
report does. The repair also turned 171 existing buffers into delay
cells, 168 of them the buffers of ``rx_`` ports, and these keep their
names. Counted with them, hold cells take 4.7% of the cell area.

.. image:: r09_top_route.png

The picture shows the top of r09 routed, without the supply grid: the
four partitions, the two library SRAMs in the west column with the wider
pin column beside them, and the top cells in the strip, channels and
columns.

Synthesis took 2 s, floorplan to placement 20 s, the clock tree 7 s,
repair 31 s, global routing 17 s, detailed routing 4 s, fill and the final
database 6 s and the GDS 16 s, on 8 threads. The sign-off run of the seven
groups took 6 minutes with 6 jobs, and all seven pass:

::

   PASS  electrical   19 of 19 items passed, 159 s
   PASS  slack        63 of 63 items passed, 159 s
   PASS  clocks       27 of 27 items passed, 344 s
   figures: die_area_um2=73730 core_area_um2=72562 cell_area_um2=1625.9 wire_length_um=1.6129e+05 period_ns=0.909 setup_slack_ns=0.029953 hold_slack_ns=0.001534
   SIGNOFF PARTIAL rishi_cdeq (not signed off): 7 passed; not run: ...

The setup miss of r08 into ``u_stream2/scan_in[0]`` now has 155.8 ps of
slack at sign-off. The worst setup path runs from ``scan_in[21]`` into
``u_stream1`` (+30.0 ps).

Open
====

Sign-off timed the partition through its Liberty views, not flat, so flat
timing across both levels is still to come. Hold in shift at FF keeps
1.5 ps. Sign-off's antenna, power, ir, drc, lvs, corners, parasitics, sdc,
constrained, exceptions, crossings, the function checks and equivalence of
the routed netlist were not run on this layout, and none of them counts
as passed. Paths through the library SRAMs rest on their typical view and
are estimates.

The ``rx_`` input registers still take about one delay cell each, since
their budgets carry the derates over the whole latency of about 450 ps.
With the partition controllers in the channels (Rishi-CDEQ chromatic
dispersion equalizer, section 10), the channel branch of ``u_stream3`` and
its view's insertion set that latency.

The shift phases of partitions 1 to 3 reach no top register, so their
``scan_in`` budgets have no reference pin. The flow read up to 83 ps of
hold missing at these pins before repair, and sign-off reads 66 ps to
spare after it, so these pins may carry more delay than sign-off needs.
The difference was not traced.

The routed report counts hold cells by name and misses the 171 buffers
that hold repair turned into delay cells. The fabric domain now runs
about 200 ps later than in r08, which costs clock power and hold at the
AHB inputs. The clock tree changes were judged together at the tree
stage, where the sample latency moved by up to 25 ps between placements
of the same scripts. The routing adjustment was lowered to clear a single
edge, which leaves the detailed router less in reserve.
