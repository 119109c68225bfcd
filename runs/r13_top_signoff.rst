=====================================
r13: whole sign-off of the top at r12
=====================================

The whole sign-off ran on the top of run r12 (commit fd9e3e1, the meshed
grid and the partition-clock reference for late-phase scan ports), with
the partition's passing run of r10 as its level. It passed 24 checks,
DRC, LVS, gatesim and every constraint check among them:

::

   PASS  gatesim      18 of 18 items passed
   PASS  sdc          31 of 31 items passed
   PASS  drc          3 of 3 items passed, 1491 s
   PASS  lvs          7 of 7 items passed, 566 s
   SIGNOFF FAIL rishi_cdeq (not signed off): 24 passed; failed: crossings; open: ir, slack, clocks, record
   figures: ... power_mw=127.92 setup_slack_ns=0.074581 hold_slack_ns=-0.001322

The open items are those of r12: the VSS drop of 2.10%, 1.3 ps of hold at
FF on ``scan_in[65]``, and the ``scan_phase`` register's skew at
``test_clk``. Crossings failed on one item more than the pending list then
held: ``scan_out[66]`` ends a top chain on the bridge payload
(``u_bridge.payload_wdata``, ``clk_fabric``), and func and capture time
that port on ``clk_sample``. With ``scan_out[67]``, whose chain ends on a
fabric flop too, it shows that the top chains' scan outputs need a
constraint in the domain of their last flop, or chains that end in the
sample domain; the row is now in signoff/pending.

============================ ================= =================
Check                        r11 (328dbc5)     r13 (fd9e3e1)
============================ ================= =================
checks passed                24                24
slack                        -463 ps, -3.5 ps  +74.6 ps, -1.3 ps
ir, VDD and VSS              6.54%, 6.11%      1.68%, 2.10%
gatesim                      17 of 18          18 of 18
structure                    6 of 7            7 of 7
crossings failing items      3                 4
clocks                       pass              port skew 62.7 ps
============================ ================= =================
