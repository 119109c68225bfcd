=====================================
r12: top routed again, denser grid
=====================================

At commit fa9cd31 the top no longer reached detailed routing from a
clean build: hold padding on global routes cost setup on
``u_stream1/scan_in[6]`` (-26.6 ps against the flow's entry limit of
-20 ps). Partitions 1 to 3 shift on phases that no top register uses, and
the mean clock arrival leaves the partitions out, so the shift budgets of
their scan ports counted from the controller's merge gate. Hold at the
partition pins then asked the port path to cover the tree behind that
gate, about 160 ps at FF, which the delay cells could not give without
costing func setup at SS. These budgets now count from the partition's
``clk`` pin, the nearest point to its registers that the top can see;
their values are unchanged.

In the IR map of r11 each partition drew about 41 mA at the midpoints of
its M6 pin straps over 25 um of 1.6 um M8 strap from the nearest bump
group, which took about 30 of the 45.8 mV, and another 10 to 15 mV came
from the M6 between the nearest M7 strap (8.64 um pitch) and the feed
point. M8 and M9 are now a full mesh of both rails at 5.6 um pitch, and
M7 straps stand every 2.88 um.

============================================ ================ =================
Figure                                       r11 (328dbc5)    r12
============================================ ================ =================
global-route setup, SS, func                 stopped, -26.6   +29.0 ps
router violations, overflow                  0, 0             0, 0
hold cells, share of cell area               969, 4.1% (r09)  1,322, 5.5%
static IR, VDD at ``u_stream3``              6.54%            1.68%
static IR, VSS at ``u_stream3``              6.11%            2.10% (limit 1.8)
sign-off hold, shift, FF and TT              -3.5, -0.95 ps   +0.8, +4.0 ps
sign-off hold, func and capture, FF          met              -1.3 ps
sign-off worst setup                         -463 ps (shift)  +74.6 ps (SS)
port skew at ``test_clk``                    met              62.7 ps (50)
============================================ ================ =================

.. image:: r12_top_grid.png

Sign-off's electrical, grid, routing and placement checks pass on this
layout; slack fails by 1.3 ps of hold at FF on ``scan_in[65]`` to
``u_rx_port0.sof_out``, and clocks fails on the ``scan_phase`` register,
which arrives 62.7 ps before the mean of the ``test_clk`` registers.
VSS keeps 2.10% because the solver feeds each partition at its strap
midpoints and the nearest VSS M7 strap lies 1.3 to 1.6 um from them; a
partition abstract with its M6 pins split into segments would spread the
load as the silicon does. DRC, LVS and the whole sign-off were not run on
this layout. The IR run read the partitions' power from the partition's
passing run of r10.
