=====================================
r31: release 1.3 built again
=====================================

The build folder and log of run r30 were lost when the machine was shut
down, so the release run was made again from a clean checkout of commit
50db5a9, whose build inputs equal those of release 1.3 (commit 05de839;
the commits between them change run records and the README only), with an
empty build folder: ``make -j 3 signoff SIGNOFF_ARGS=--release``. It
shared the machine with a CI run and the view checks below, and took
303 minutes. make exited 0.

::

   cdeq_stream: SIGNOFF PASS cdeq_stream: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   rishi_cdeq: SIGNOFF PASS rishi_cdeq: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   rishi_cdeq_eco1: SIGNOFF PASS rishi_cdeq_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults
   cdeq_stream_eco2: SIGNOFF PASS cdeq_stream_eco2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   rishi_cdeq_eco2: SIGNOFF PASS rishi_cdeq_eco2: 30 passed; not applicable: lock, antenna, rebuilt, faults
   cdeq_stream_eco3: SIGNOFF PASS cdeq_stream_eco3: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   rishi_cdeq_eco3: SIGNOFF PASS rishi_cdeq_eco3: 30 passed; not applicable: lock, antenna, rebuilt, faults
   handoff                2, open (signoff/pending)
   handoff-sdc-check      0

Every other own check of releases 1.0 to 1.3 ended with status 0
(``reset-sim`` to ``eco3-power-slack``, 36 steps). The hand-off's view gate
failed as in runs r29 and r30, on 192 problems (``FAIL view check (192
problems)``): scan ports of partitions 1 to 3 in shift, for example
``u_stream1/scan_in[0]`` setup at FF, views 2,263.4 ps against flat
2,260.5 ps, optimistic by 2.9 ps. The final DEFs begin ``e33ac5cd``,
``10954738``, ``d17e6fd5``, ``2b2a49aa``, ``968038f3``, ``dadb685a`` and
``72d4b99f``, those of runs r21, r21, r23, r26, r26, r29 and r29.

1 The view check's flat reference in shift
==========================================

In shift the budgets of the scan ports of partitions 1 to 3 count from
each partition's clk pin. Flat, the check had to name the leaf pin that
clk drives inside the partition, ``clkbuf_0_clk/A``. The partition's
views count their arcs from the clk port of the partition timed alone,
and in that frame (``tests/view_frame.tcl``, the constraints that the view
writer reads) the clock reaches that leaf pin 3.32 ps early and 3.55 ps
late at SS, and 3.51 and 3.74 ps at FF. The check therefore counted the
flat budgets from a point about 3.5 ps later than the views do, which
reads as optimism on scan input setup and scan output hold and as
pessimism on the other two, the pattern of the 192 problems.

``tests/view_check.tcl`` now moves each budget that counts from the leaf
pin back by that arrival: an input delay falls by it and an output delay
grows by it, late for ``-max`` and early for ``-min``. A session fails if
it should move a budget and moves none. The derated frame, in which the
check arcs are measured, is not used; it differs by about 0.3 ps on this
wire.

A first version gave output delays the wrong sign. The check then failed
on it (shift SS: ``u_stream1/scan_out[10]`` hold optimistic by 5.8 ps,
setup pessimistic by 8.7 ps), which shows that the gate catches a 3.5 ps
shift of the reference. With the sign mended, the gate (``--optimism-only``)
on the layouts of this run read, in shift, the largest optimism of any
pin at -0.4 ps at SS, and no shift pin failed at SS or FF. In that run
the func and capture flat sessions stopped on a fault of the new code
(they have no budget to move and took that as a failure); it was mended.
The gate was then run again with the mended check, by the hand-off's own
command (``tests/view_check.py --optimism-only``, 4 sessions, 16 minutes)
on the layouts, views and sign-off wires of this run:

::

   mode     corner  pins           views            flat  optimism  pessimism
   func     SS      1152   +35.8 / +35.6   +36.3 / +36.3      -0.3      -64.2
   shift    SS      1148  +208.7 / +63.3  +209.5 / +64.0      -0.4      -65.5
   capture  SS      1156   +35.8 / +35.6   +36.3 / +36.3      +0.3      -64.2
   func     FF      1152  +240.7 / +10.0  +241.7 / +10.6      -0.5      -37.3
   shift    FF      1148  +574.0 / +19.3  +574.7 / +20.2      -0.3      -37.8
   capture  FF      1156  +240.7 / +10.0  +241.7 / +10.6      -0.4      -37.3
   PASS view check

The largest optimism is +0.3 ps (``u_stream1/scan_en`` setup in capture at
SS), within the 0.5 ps limit. The pessimism column is the vertex slack of
``tap_load`` hold, which this form of the check does not time by path;
timed by path it reads 7.3 to 7.6 ps (run r29, section 5), and that
stands in signoff/pending as ``eco3-view-check``. A full ``make handoff``
and ``make signoff`` with the mended check on a clean checkout were not
run in this session, so the ``handoff`` row stays in signoff/pending until
one passes.
