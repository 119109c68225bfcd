=====================================
r16: sign-off of both levels at the frozen outline
=====================================

This was the first ``make signoff`` from a clean checkout (commit 8c6883d)
after the frozen outline of run r15 went in: both levels from RTL to GDS,
their hand-off views, and both sign-off runs with ``--record``. The
partition gave SIGNOFF PASS at the frozen outline. The top passed 27
checks, DRC, LVS, slack, IR and crossings among them, and failed clocks on
one pin:

::

   SIGNOFF PASS cdeq_stream: 27 passed
   FAIL  clocks       24 of 27 items passed
           fail slew/func/TT: 61.211 ps (at most 60), u_rx_port0.stage_valid$_SDFF_PP0_/CLK; 1 of 2313 pins over
   SIGNOFF FAIL rishi_cdeq (not signed off): 27 passed; failed: clocks

The clock tree script takes each library SRAM's clock pin off the net
while the trees are built and joins it afterwards to the leaf of its
nearest register. For ``u_sram0`` that register stood 22 um away, and the
leaf then carried 36 registers over 34 um and the SRAM's 25 fF pin; its
farthest register read 70 ps of clock slew at SS on the flow's extracted
wires and 61.2 ps at TT in sign-off. Each SRAM clock pin now gets a clock
buffer of its own beside the pin, driven from the net ahead of that leaf's
buffer, so the SRAM stays one stage down like the registers. On the same
flow the worst clock pin slew at SS fell to 33 ps, the SRAMs' clock
arrival stayed within 4 ps of the registers' mean at SS, and the hold
cells fell from 6.3% to 5.1% of the top's cell area (commit 2b5c8e1). The
own checks of this run were stopped, since the layout was replaced; run
r17 repeats the whole sign-off.

================================ ================ ================
Figure                           r14 (trial)      r16 (frozen)
================================ ================ ================
partition die                    229.068 x 59.130 217.998 x 59.130
partition utilization            45.7%            48.0%
partition setup, SS              +31.4 ps         +32.7 ps
partition hold, FF               +8.7 ps          +8.7 ps
partition static IR              0.18%            0.17%
block die                        273.348 x 269.73 262.278 x 269.73
top setup, SS                    +77.3 ps         +55.1 ps
top hold, FF                     +7.3 ps          +5.5 ps
top static IR, VSS               0.31%            0.31%
top clock slew at TT             49.0 ps          61.2 ps (60)
================================ ================ ================
