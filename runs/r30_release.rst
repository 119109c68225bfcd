=====================================
r30: release 1.3
=====================================

Release 1.3 is commit 05de839. It holds ECO 3 (run r29) and the records
of run r29 in runs/signoff.csv, against which the release bars compare
each level's figures. From a clean checkout of that commit with an empty
build folder, ``make -j 3 signoff SIGNOFF_ARGS=--release`` rebuilt the
partition and top of release 1.0, the ECO 1 top of release 1.1, both
ECO 2 levels of release 1.2 and both ECO 3 levels, ran the sign-off of
the seven levels with the release bars, wrote the hand-off set of
release 1.3 and ran the own checks of the four releases, side by side.
It began at 05:25.

The run ended after 138 minutes (real 138 m 31 s) and make exited 0.
Every step of make signoff reported status 0 except the hand-off step,
which make signoff reports as open, not failed, since its item stands
in signoff/pending (``handoff``): ``make handoff`` wrote the set of
release 1.3 and then failed its view gate, as in run r29. The build
folder and the run's log were lost when the machine was shut down after
the run; the figures below were taken from the log before that. Run r31
built the release again from a clean checkout and gave the same
verdicts and DEFs.

The final DEFs of releases 1.0, 1.1 and 1.2 are those of runs r21, r23
and r26, and those of ECO 3 those of run r29, byte for byte:

::

   e33ac5cd0d7cbf625f7929fc85735234  cdeq_stream/final/cdeq_stream.def       (r21 to r30)
   1095473874c573fcab35d9f3f80400d3  rishi_cdeq/final/rishi_cdeq.def         (r21 to r30)
   d17e6fd567966ec07f24930f8ad70312  rishi_cdeq_eco1/final/rishi_cdeq.def    (r23 to r30)
   2b2a49aa2c84ab6e0b3476b3598ab081  cdeq_stream_eco2/final/cdeq_stream.def  (r26, r27, r30)
   968038f3c57b69a55a6eac8e5e38ad6f  rishi_cdeq_eco2/final/rishi_cdeq.def    (r26, r27, r30)
   dadb685ac11179c9ef5a9f4cd00f05f4  cdeq_stream_eco3/final/cdeq_stream.def  (r29, r30)
   72d4b99f8942a82bf28bcab406d62b0c  rishi_cdeq_eco3/final/rishi_cdeq.def    (r29, r30)

1 Sign-off with the release bars
================================

All seven levels passed every bar, the goals and the record comparison
among them. The lock check is not applicable in a checkout with no
locked copy beside it; ``signoff lock`` in the project passes.

::

   SIGNOFF PASS cdeq_stream: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rishi_cdeq: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS rishi_cdeq_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF PASS cdeq_stream_eco2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS rishi_cdeq_eco2: 30 passed; not applicable: lock, antenna, rebuilt, faults
   PASS  frozen       26 of 26 items passed, 142 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cdeq_stream_eco3: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PASS  frozen       26 of 26 items passed, 86 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rishi_cdeq_eco3: 30 passed; not applicable: lock, antenna, rebuilt, faults

2 Own checks and the hand-off
=============================

Every own check of releases 1.0 to 1.3 that make signoff runs ended
with status 0. Those of release 1.3, on the rebuilt layouts:

========================= =================================================
Check                     Result
========================= =================================================
eco3-targets              SLVT 6.72% and 2.83%, hold cells 2.06% and 5.37%,
                          channels 5.67 um; unused spares left out
eco3-spread               worst 24.92 um (partition, bar 25 um) and
                          49.79 um (top, bar 50 um)
eco3-worst-paths          five worst paths per mode of each level written
eco3-scan-sim             PASS on both final netlists
eco3-reset-sim            PASS on both final netlists
eco3-flat-timing          setup +22.3 ps at SS, hold +7.3 ps at FF; every
                          pair of shift phases meets
eco3-shift-ir             partition 0.148% VDD, 0.144% VSS; top 0.581% and
                          0.586% (limit 2.25%)
eco3-scan-en-share        worst margin +104.5 ps at SS
eco3-power-slack          PASS
eco3-trial                PASS (section 6 of run r29)
handoff-sdc-check         PASS, every mode and corner within 0.001 ps
========================= =================================================

The layouts step ``eco3-scan-description``, which the checks wait for,
gave 70 chains of 379 to 389 flops at the top, each leaving every
clock-tree leaf once.

The hand-off step wrote the set of release 1.3 for both new levels
(routed database, DEF, GDS, LEF, Liberty of each corner, netlist, SPEF
of each corner, standalone SDC of each mode and corner, scan chain
description and spare list) and then ran its view gate, which failed on
192 problems, all of them on the shift pins of section 5 of run r29:
the views read scan_in setup and scan_out hold up to 3.2 ps above flat
timing in shift, against the gate's 0.5 ps, while func and capture stay
within +0.3 ps. The item stands in signoff/pending as ``handoff``.

3 CI
====

``.ci/run`` passed on a clean clone of 05de839 with an empty HOME, while
the release run shared the machine: 20 passed, 0 failed, in 1,045 s.
