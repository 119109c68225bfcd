===========================================
r18: scan chains ordered by clock-tree leaf
===========================================

Deliverable 1 of the first full pass asks for chains stitched by
placement and clock-tree leaf. Up to run r17 the chains were cut and
ordered by location after global placement, before any tree stood, so a
chain changed leaf 102 to 232 times. Commit 7f798f3 adds the step
4_2_scan_order after the clock tree (``flow/common/scan_order.tcl``): each
chain keeps its members, its ports and its last flop, and its other flops
follow each other leaf by leaf (specification, section 12). Post-tree
repair is now step 4_3_post_cts. The scan chain description counts each
chain's runs of one leaf, and ``make scan-description`` fails unless they
equal its leaves. Run on the final DEFs of run r17, whose chains were
ordered by location, that check fails on all 16 partition chains and all
6 top chains:

::

   scan description: chain 15 has 122 leaf runs over 14 leaves
   scan description: FAIL, 16 chains not ordered by clock-tree leaf
   scan description: chain 69 has 47 leaf runs over 24 leaves
   scan description: FAIL, 6 chains not ordered by clock-tree leaf

Both runs below are ``make signoff SIGNOFF_ARGS=--record`` on a clean
checkout with an empty build folder. As in run r17, the lock check had
nothing to compare in the separate checkout; ``signoff lock`` in the
project passes.

r18a: commit 6778ec8
====================

The partition and the top were signed off (SIGNOFF PASS, 27 and 28
passed), and every own check passed but flat timing, which missed hold in
shift at FF:

::

   shift    FF         440.4        0.0      0      -2.6      -54.7     29        0        16    211s
     -2.6  clk_shift0   clk_shift0   rx_data[80] -> u_rx_port1.stage_data[8]$_DFF_P_/D
   FAIL flat timing

The top's sign-off read +13.0 ps on the same path. The input budget of
``rx_data`` counts from the mean clock arrival of ``clk_shift0``'s
registers: at the top alone those are the top's registers, whose mean
reference arrived at 245.9 ps; in the flat design partition 0's 6,223
registers count too, and the reference arrived at 230.3 ps. The
difference, 15.6 ps, is hold that the top's flow never saw. In the
functional mode the same path read +8.6 ps alone and +1.8 ps flat. Run
r17 had the same shape with more left over (flat +4.8 ps at
``rx_data[107]``).

Commit 59d0b73 lets the flow ask hold repair for 15 ps more at the ports
that the shift constraints time against ``clk_shift0``'s mean (``rx_*``,
the AHB inputs, ``scan_in[69:64]``), through ``PORT_HOLD_MARGIN``; sign-off,
the views and flat timing read the budgets unchanged (specification,
section 13.4). On the top rebuilt from the clock tree in the working
folder, flat timing then read +5.8 ps of hold at FF in every mode.

r18b: commit 59d0b73
====================

::

   SIGNOFF PASS cdeq_stream: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rishi_cdeq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS  ir           drop/VDD 0.29257 %, drop/VSS 0.32271 % (at most 1.8)
   scan description cdeq_stream: 16 own chains, 296 leaf runs over 296 chain leaves
   scan description rishi_cdeq: 6 own chains, 149 leaf runs over 149 chain leaves
   PASS flat timing

The slack of each level in each mode and corner, in ps, is listed in the
following table (setup, then hold).

========== ============== ============== ==============
Level      Corner         func, capture  shift
========== ============== ============== ==============
partition  SS             +27.6, +26.6   +148.8, +26.6
partition  TT             +145.6, +16.8  +273.3, +16.8
partition  FF             +181.3, +9.9   +341.9, +9.9
top        SS             +51.5, +30.4   +248.2, +30.4
top        TT             +195.9, +16.3  +392.3, +16.3
top        FF             +260.6, +6.5   +441.4, +6.5
========== ============== ============== ==============

TNS is 0 in every mode and corner at both levels.

The step's report (``scan_order.txt``) gives, for each chain, its runs
of one leaf and the summed distance between consecutive flops before and
after the step, on r18b's clock trees. They are listed in the following
table.

================================== ====================== ======================
Figure                             before the step        after the step
================================== ====================== ======================
runs of one leaf, partition chains 102 to 230 a chain     one a leaf (296 in all)
runs of one leaf, top chains       33 to 232 a chain      one a leaf (149 in all)
flop-to-flop distance, partition   678 to 1,142 um        539 to 727 um a chain
flop-to-flop distance, top         522 to 7,088 um        538 to 1,814 um a chain
================================== ====================== ======================

The figures that followed, against run r17, are listed in the following
table.

================================== ====================== ======================
Figure                             r17                    r18b
================================== ====================== ======================
wire length, partition             171,839 um             170,634 um
hold cells, partition, all modes   2.87% of cell area     1.43%
cell area, partition               5,131.3 um2            5,055.3 um2
wire length, top                   160,323 um             154,222 um
hold cells, top, all modes         5.08%                  6.10%
================================== ====================== ======================

The partition's shift paths now run between flops of one leaf, and half
its hold cells are gone. At the top the step removed 145 buffers that
placement repair had put on scan nets; the top's hold cells grew with the
15 ps at its ports. Its setup slack fell from +59.1 to +51.5 ps.

The project's own checks on this layout are listed in the following
table.

============================== ================================================================
Check                          Result
============================== ================================================================
reset simulation               pass, 6 runs (RTL, both synthesized netlists, test mode)
scan chain description         pass: every chain leaves each clock-tree leaf once
scan shift simulation          pass: partition 16 chains of 388 to 389, top 70 chains of 379 to
                               389, a capture between loads
flat timing, both levels       pass: setup and hold at SS +27.6, +26.6 (func, capture) and
                               +248.5, +26.6 (shift); at FF +256.4, +6.5 and +441.4, +6.5;
                               every pair of shift phases met
SLVT share                     partition 10.38%, top 3.17% (limit 32%)
hold cells, all modes          partition 1.43%, top 6.10% of cell area (limit 8%)
utilization                    partition 47.35%
channels, pin sides            5.67 um (limit 10 um); no pin on a wrong edge
shift IR at 1.25x power        pass: partition 0.172% VDD, 0.175% VSS (limit 0.75%); top 0.575%
                               VDD, 0.626% VSS (limit 2.25%), with 117.3 mW at the top, of
                               which the partitions 94.0 mW and the SRAMs 10 mW at their floors
============================== ================================================================

The worst flat hold is now inside the tap library (+6.5 ps into an SRAM's
write data); no ``rx_data`` path is among the ten worst. The partition's
utilization fell to 47.35% with the hold cells it no longer needs; the
specification sets no bar on it beyond the 48% sizing point.

The top's fast Liberty view reads -19.9 ps of hold inside. Its worst path
runs from ``scan_in[9]`` into ``u_stream0/scan_in[9]`` under the
functional constraints, with no driving cell on the port; sign-off, with
the driver, reads +23.2 ps on that path.

The whole target took 61 minutes on 8 threads (r18a: 53 minutes). The
routed reports and the pictures below were made afterwards in the same
checkout with the route-report targets.

.. image:: r18_release.png

.. image:: r18_stream.png
