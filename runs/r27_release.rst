=====================================
r27: release 1.2
=====================================

Release 1.2 is commit e2b6ced. It holds ECO 2 (run r26) and the records
of run r26 in runs/signoff.csv, against which the release bars compare
each level's figures. From a clean checkout of that commit with an empty
build folder, ``make -j 3 signoff SIGNOFF_ARGS=--release`` rebuilt the
partition and top of release 1.0, the ECO 1 top of release 1.1 and both
ECO 2 levels, ran the sign-off of the five levels with the release bars,
wrote the hand-off set of release 1.2 and ran the own checks of the
three releases, side by side. It began at 00:00 and ended after 89
minutes with exit status 0, every step's status 0:

::

   cdeq_stream            0
   rishi_cdeq             0
   rishi_cdeq_eco1        0
   cdeq_stream_eco2       0
   rishi_cdeq_eco2        0
   handoff                0
   reset-sim              0
   ...                    (every own check of releases 1.0, 1.1 and 1.2: 0)
   handoff-sdc-check      0
   eco2-power-slack       0
   exit 0 after 5360 s

The final DEFs of releases 1.0 and 1.1 are those of runs r21 and r23, and
those of ECO 2 that of run r26, byte for byte:

::

   e33ac5cd0d7cbf625f7929fc85735234  cdeq_stream/final/cdeq_stream.def       (r21, r24, r26, r27)
   1095473874c573fcab35d9f3f80400d3  rishi_cdeq/final/rishi_cdeq.def         (r21, r24, r26, r27)
   d17e6fd567966ec07f24930f8ad70312  rishi_cdeq_eco1/final/rishi_cdeq.def    (r23, r24, r26, r27)
   2b2a49aa2c84ab6e0b3476b3598ab081  cdeq_stream_eco2/final/cdeq_stream.def  (r26, r27)
   968038f3c57b69a55a6eac8e5e38ad6f  rishi_cdeq_eco2/final/rishi_cdeq.def    (r26, r27)

A first release run on commit 455e0d8 was stopped after 12 minutes,
when the hand-off SDC check in the working build was seen to time the
ECO 2 top on release 1.1's partition views (runs/r26_eco2.rst, section
8); the check was fixed in commit e2b6ced and the run started again from
a clean checkout.

1 Sign-off with the release bars
================================

All five levels passed every bar, the goals and the record comparison
among them. The lock check is not applicable in a checkout with no
locked copy beside it; ``signoff lock`` in the project passes.

::

   SIGNOFF PASS cdeq_stream: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rishi_cdeq: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS rishi_cdeq_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults
   PASS  frozen       25 of 25 items passed, 112 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cdeq_stream_eco2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PASS  frozen       25 of 25 items passed, 93 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rishi_cdeq_eco2: 30 passed; not applicable: lock, antenna, rebuilt, faults

signoff/pending holds one row, ``eco1_compat``, an own check that
``make signoff`` does not run (README, section 5).

2 Own checks
============

Slack is in ps, worst setup / worst hold, with TNS 0, no failing and no
untimed endpoint in every session. The figures of releases 1.0 and 1.1
are those of runs r22 and r24 again.

==================================== ================== ================== ==================
Check                                release 1.0 top    release 1.1 top    release 1.2 top
==================================== ================== ================== ==================
flat timing func, capture SS         +22.2 / +30.8      +22.2 / +30.8      +22.3 / +32.4
flat timing shift SS                 +135.4 / +30.8     +113.0 / +30.8     +45.0 / +32.4
flat timing func, capture FF         +244.0 / +6.0      +243.4 / +7.3      +243.3 / +7.3
flat timing shift FF                 +470.6 / +6.0      +465.0 / +7.3      +442.3 / +7.3
scan shift simulation                PASS, 70 chains    PASS, 70 chains    PASS, 70 chains
four-state reset simulation          PASS, 6 runs       PASS, 6 runs       PASS, 3 runs on the
                                                                           final netlists
SLVT share, top                      5.66%              6.78%              2.83%
SLVT share, partition                10.14%             10.14%             6.72%
hold cells, top and partition        5.42%, 2.06%       5.37%, 2.06%       5.37%, 2.06%
channels, pin sides                  5.67 um, none      5.67 um, none      5.67 um, none
                                     wrong              wrong              wrong
shift IR top, 1.25x shift power      0.586% VDD,        0.586% VDD,        0.579% VDD,
                                     0.590% VSS         0.591% VSS         0.584% VSS
shift IR partition                   0.152%, 0.145%     0.152%, 0.145%     0.148%, 0.144%
scan_en share, worst margin (SS)     +266.7 ps          +267.8 ps          +104.5 ps
                                     (u_stream3)        (u_stream3)        (u_stream3)
hand-off SDC against sign-off        n/a                n/a                within 0.001 ps,
                                                                           every mode and
                                                                           corner
==================================== ================== ================== ==================

The ``scan_en`` share is the arrival at each partition's ``scan_en`` pin
against the 2.5 ns that the top keeps of the 5.0 ns bound. Release 1.2
uses 163 ps more of it at SS, since the swap took the top's ``scan_en``
buffers to slower flavors within the layout's repair target, which its
session reads. The power and slack measurement of both ECO 2 levels
equals sign-off's worst slack within 1 ps in every mode at SS and FF,
and ``make eco2-worst-paths`` wrote the tables of runs/r26_eco2.rst,
section 9, again. The ECO 1 frozen exceptions written again equal the
committed file.

3 Hand-off
==========

``make handoff`` wrote the set of release 1.2 into
``build/handoff/cdeq_stream_eco2`` and ``build/handoff/rishi_cdeq_eco2``,
after checking that each level's views were written on its sign-off
wires (doc/integration.rst, section 6):

::

   handoff cdeq_stream_eco2: cdeq_stream.def cdeq_stream.gds cdeq_stream.lef cdeq_stream.odb cdeq_stream.scan cdeq_stream.v cdeq_stream_ff.lib cdeq_stream_ff.spef cdeq_stream_ss.lib cdeq_stream_ss.spef cdeq_stream_tt.lib cdeq_stream_tt.spef sdc
   handoff rishi_cdeq_eco2: rishi_cdeq.def rishi_cdeq.gds rishi_cdeq.lef rishi_cdeq.odb rishi_cdeq.scan rishi_cdeq.v rishi_cdeq_ff.lib rishi_cdeq_ff.spef rishi_cdeq_ss.lib rishi_cdeq_ss.spef rishi_cdeq_tt.lib rishi_cdeq_tt.spef sdc

The hand-off SDC check read each standalone file into a fresh timer
session on the hand-off netlist and SPEF and gave sign-off's worst slack
in every mode and corner of both levels (in ps):

::

   level        mode     corner     setup   project reference      hold   project reference  ports
   cdeq_stream  func     ss        22.299    22.299    22.299    21.813    21.813    21.813    290
   cdeq_stream  func     ff       175.919   175.919   175.919     6.830     6.830     6.830    290
   cdeq_stream  shift    ss       140.442   140.442   140.442    21.813    21.813    21.813    290
   cdeq_stream  shift    ff       329.999   329.999   329.999     6.830     6.830     6.830    290
   cdeq_stream  capture  ss        22.299    22.299    22.299    21.813    21.813    21.813    290
   cdeq_stream  capture  ff       175.919   175.919   175.919     6.830     6.830     6.830    290
   rishi_cdeq   func     ss        45.238    45.238    45.238    32.436    32.436    32.436    928
   rishi_cdeq   func     ff       241.155   241.155   241.155     7.276     7.276     7.276    928
   rishi_cdeq   shift    ss        45.005    45.005    45.005    32.436    32.436    32.436    928
   rishi_cdeq   shift    ff       442.316   442.316   442.316     7.276     7.276     7.276    928
   rishi_cdeq   capture  ss        45.238    45.238    45.238    32.436    32.436    32.436    928
   rishi_cdeq   capture  ff       241.155   241.155   241.155     7.276     7.276     7.276    928
   PASS hand-off SDC

The table is the release run's own; the check on the working build of
run r26 gave the same figures.
