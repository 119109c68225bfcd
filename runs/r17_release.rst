=====================================
r17: make signoff from a clean checkout
=====================================

This run is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
commit 2b5c8e1, with an empty build folder: both levels from RTL to GDS
at the frozen outline, their hand-off views, the sign-off of each level
with its figures written to runs/signoff.csv, and the project's own
checks. It repeats run r16 with the SRAM clock buffers of commit 2b5c8e1.
The partition's layout is byte-identical to that of r16, and so is the
top's up to the clock tree. The lock check had nothing to compare in the
separate checkout, which has no locked limits beside it; ``signoff lock``
in the project passes.

::

   SIGNOFF PASS cdeq_stream: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rishi_cdeq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS  clocks       27 of 27 items passed
   PASS  ir           drop/VDD 0.28871 %, drop/VSS 0.30729 % (at most 1.8)
   PASS  drc          3 of 3 items passed

The slack of each level in each mode and corner, in ps, is listed in the
following table (setup, then hold).

========== ============== ============== ==============
Level      Corner         func, capture  shift
========== ============== ============== ==============
partition  SS             +32.7, +23.4   +147.1, +23.4
partition  TT             +147.5, +15.3  +271.4, +15.3
partition  FF             +182.3, +8.7   +340.2, +8.7
top        SS             +59.1, +26.7   +192.6, +29.9
top        TT             +197.9, +11.3  +443.8, +15.5
top        FF             +251.9, +4.4   +486.6, +6.1
========== ============== ============== ==============

TNS is 0 in every mode and corner at both levels. The worst top hold at FF
runs from ``scan_in[6]`` to the partition pin ``u_stream0/scan_in[6]``.

The project's own checks on this layout are listed in the following
table.

============================== ================================================================
Check                          Result
============================== ================================================================
reset simulation               pass, 6 runs (RTL, both synthesized netlists, test mode); no
                               control output unknown after reset
scan shift simulation          pass: partition 16 chains of 388 to 389, top 70 chains of 379 to
                               389, two seeds, a capture between loads
flat timing, both levels       pass: setup and hold at SS +37.2, +23.4 (func, capture) and
                               +192.6, +23.4 (shift); at FF +255.1, +6.1 and +486.6, +4.8;
                               every pair of shift phases met
SLVT share                     partition 10.07%, top 3.74% (limit 32%)
hold cells, all modes          partition 2.87%, top 5.08% of cell area (limit 8%)
utilization                    partition 47.97%
channels, pin sides            5.67 um (limit 10 um); no pin on a wrong edge
shift IR at 1.25x power        pass: partition 0.18% VDD, 0.17% VSS (limit 0.75%); top 0.72%
                               VDD, 0.58% VSS (limit 2.25%), with 119.6 mW at the top, of
                               which the partitions 95.5 mW and the SRAMs 10 mW at their
                               floors
============================== ================================================================

The whole target took 68 minutes on 8 threads. The routed reports and
the picture below were made afterwards in the same checkout with the
route-report targets, which the shift IR check then read as the
partition's extracted wires in place of an extraction of its own.

.. image:: r17_release.png
