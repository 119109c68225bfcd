=======================================================
r32: release 1.3 from a clean checkout, view gate mended
=======================================================

A clean clone of commit ca56280 (release 1.3 with the view check of
commit b84053d) ran ``make -j 3 signoff SIGNOFF_ARGS=--release`` with an
empty build folder. It took 136 minutes (21:42 to 23:57 on 2026-12-22),
sharing the machine with the ECO 4 work of run r33 for most of it, and
make exited 0.

::

   cdeq_stream: SIGNOFF PASS cdeq_stream: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   rishi_cdeq: SIGNOFF PASS rishi_cdeq: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   rishi_cdeq_eco1: SIGNOFF PASS rishi_cdeq_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults
   cdeq_stream_eco2: SIGNOFF PASS cdeq_stream_eco2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   rishi_cdeq_eco2: SIGNOFF PASS rishi_cdeq_eco2: 30 passed; not applicable: lock, antenna, rebuilt, faults
   cdeq_stream_eco3: SIGNOFF PASS cdeq_stream_eco3: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   rishi_cdeq_eco3: SIGNOFF PASS rishi_cdeq_eco3: 30 passed; not applicable: lock, antenna, rebuilt, faults
   handoff                0
   handoff-sdc-check      0

Every other own check of releases 1.0 to 1.3 ended with status 0 (36
steps). The final DEFs begin ``e33ac5cd``, ``10954738``, ``d17e6fd5``,
``2b2a49aa``, ``968038f3``, ``dadb685a`` and ``72d4b99f``, those of runs
r21, r21, r23, r26, r26, r29 and r29; the last two now stand in
tests/cases/release_1_3.md5, which ECO 4 checks before it starts.

The hand-off's view gate (``--optimism-only``) passed in every mode and
corner. Its table, from the step's log:

::

   mode     corner  pins           views            flat  optimism  pessimism
   func     SS      1152   +35.8 / +35.6   +36.3 / +36.3      -0.3      -64.2
   shift    SS      1148  +208.7 / +63.3  +209.5 / +64.0      -0.4      -65.5
   capture  SS      1156   +35.8 / +35.6   +36.3 / +36.3      +0.3      -64.2
   func     FF      1152  +240.7 / +10.0  +241.7 / +10.6      -0.5      -37.3
   shift    FF      1148  +574.0 / +19.3  +574.7 / +20.2      -0.3      -37.8
   capture  FF      1156  +240.7 / +10.0  +241.7 / +10.6      -0.4      -37.3
   PASS view check

The largest optimism is +0.3 ps (``u_stream1/scan_en`` setup in capture
at SS), within the 0.5 ps limit. This closes the ``handoff`` row of
signoff/pending, which waited for a clean ``make signoff`` with the
mended check. The pessimism column is the gate's first, vertex-slack
pass; its largest figures are at ``tap_load`` hold, which the pending row
``eco3-view-check`` covers. No layout changed, so no picture is added.
