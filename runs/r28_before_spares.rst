=================================================================
r28: release 1.2 before ECO 3, free sites and the top's reference
=================================================================

Before any spare cell was placed, release 1.2 (levels
``cdeq_stream_eco2`` and ``rishi_cdeq_eco2``, final DEFs of run r26,
``make eco2-check``) was measured twice: its free sites, from which the
specification (section 14) derives the count, mix, grid and flavors of
the spare groups, and the top's timing on partition views written by the
method of release 1.3, which is the top's timing reference for ECO 3
(design review R21). The partition and flat timing keep release 1.2's
own figures as their reference.

1 Free sites
============

A free site is a site under a filler cell; decaps and taps stay.
``python3 tests/free_sites.py`` on each final DEF writes the tables and
maps below. The partition's regions are eight bands of 27 um from west
to east, each split into a south and a north half; the bank SRAMs stand
in bands 4 and 5 south.

.. image:: r28_stream_free.png

============ ====================== ========== ======== ======== ============ ============
Region       x, y (um)              free sites free um2 of rows  SDFHx1 slots longest run
============ ====================== ========== ======== ======== ============ ============
band 1 south 1.1-28.1, 1.1-29.6     42,042     613.0    80.1%    1,632        47.90 um
band 1 north 1.1-28.1, 29.6-58.0    39,597     577.3    74.7%    1,466        43.20 um
band 2 south 28.1-55.0, 1.1-29.6    15,134     220.7    28.9%    301          21.65 um
band 2 north 28.1-55.0, 29.6-58.0   12,196     177.8    23.1%    178          20.57 um
band 3 south 55.0-82.0, 1.1-29.6    13,638     198.8    29.6%    316          24.84 um
band 3 north 55.0-82.0, 29.6-58.0   12,790     186.5    24.1%    265          28.19 um
band 4 south 82.0-109.0, 1.1-29.6   3,826      55.8     15.9%    47           3.67 um
band 4 north 82.0-109.0, 29.6-58.0  13,082     190.7    24.7%    214          10.75 um
band 5 south 109.0-136.0, 1.1-29.6  4,427      64.5     18.3%    79           10.37 um
band 5 north 109.0-136.0, 29.6-58.0 11,665     170.1    22.0%    253          19.06 um
band 6 south 136.0-163.0, 1.1-29.6  15,276     222.7    33.2%    397          15.61 um
band 6 north 136.0-163.0, 29.6-58.0 15,057     219.5    28.4%    341          30.78 um
band 7 south 163.0-189.9, 1.1-29.6  11,071     161.4    21.1%    151          16.69 um
band 7 north 163.0-189.9, 29.6-58.0 12,142     177.0    23.0%    205          49.79 um
band 8 south 189.9-216.9, 1.1-29.6  27,924     407.1    53.2%    975          41.42 um
band 8 north 189.9-216.9, 29.6-58.0 25,124     366.3    47.4%    881          39.64 um
all                                 274,991    4,009.4  35.5%    7,701        49.79 um
============ ====================== ========== ======== ======== ============ ============

.. image:: r28_top_free.png

======================= ======================= ========== ======== ======== ============
Region                  x, y (um)               free sites free um2 of rows  SDFHx1 slots
======================= ======================= ========== ======== ======== ============
south strip             1.1-261.2, 1.1-9.4      130,405    1,901.3  94.2%    4,894
channel below u_stream0 37.2-255.2, 9.4-15.1    70,675     1,030.4  92.1%    2,627
channel below u_stream1 37.2-255.2, 74.2-79.9   62,748     914.9    91.4%    2,268
channel below u_stream2 37.2-255.2, 139.1-144.7 64,091     934.4    93.4%    2,354
channel below u_stream3 37.2-255.2, 203.8-209.5 64,162     935.5    93.5%    2,348
west column             1.1-37.2, 9.4-268.6     351,386    5,123.2  84.8%    12,045
east column             255.2-261.2, 9.4-268.6  59,656     869.8    66.5%    1,638
all                                             803,123    11,709.5 86.8%    28,174
======================= ======================= ========== ======== ======== ============

The partition has room for groups everywhere but beside the bank SRAMs,
where under a fifth of the rows is free; its west 27 um, where the input
pins stand, is mostly empty. The top's rows are mostly free. The count
of a level therefore follows from the spread bar and the logic, not from
the room, which the specification derives.

The free-site check was seen to fail on two edited copies of the
partition's DEF, one with a filler moved half a site off the grid and one
with a filler moved onto its neighbour (build/free_sites/bad, exit 1).

2 The top's timing reference
============================

Release 1.2's views carry no derate, and the top's derate does not reach
their check arcs, so a path into a partition flop read about 19 ps
optimistic at SS (run r26, section 5). The views of release 1.3 are
written for every mode, with check arcs measured on the timer's own path
ends under the partition's derate and a guard for the clock pin's lumped
load (integration notes, section 7; run r29, section 5). ``make
views-stream-eco2-checked`` writes views of release 1.2's partition by
that method into a folder of their own, and ``make signoff-r21`` times
release 1.2's top on them with sign-off's timing checks (parasitics,
electrical, slack, corners, clocks, constrained, exceptions, sdc; all
passed), at commit d54ae90. The following table gives the worst slack
in ps, setup / hold.

======== ====== ======================== ===========================
Mode     Corner release 1.2, own views   release 1.2, new views (R21)
======== ====== ======================== ===========================
func     SS     +45.2 / +32.4            +35.2 / +32.4
func     FF     +241.2 / +7.3            +241.2 / +7.3
shift    SS     +45.0 / +32.4            +45.0 / +32.4
shift    FF     +442.3 / +7.3            +442.3 / +7.3
capture  SS     +45.2 / +32.4            +35.2 / +32.4
capture  FF     +241.2 / +7.3            +241.2 / +7.3
all             +45.0 / +7.3             +35.2 / +7.3
======== ====== ======================== ===========================

The worst path is now the one from ``scan_in[60]`` into ``u_stream3``
through ``u_stream3/scan_in[12]``, 10 ps lower than on release 1.2's own
views with nothing changed; flat timing reads it at +36.3 ps. Hold at
the top is limited by its own port-register paths and does not move.
This column is the top's reference in ECO 3: +35.2 ps setup at SS in
func and capture, +45.0 ps in shift, and +7.3 ps hold at FF.
