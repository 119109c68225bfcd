==========================================
r34: release 1.4 from a clean checkout
==========================================

A clean clone of commit 0d33203 ran ``make -j 3 signoff
SIGNOFF_ARGS=--release`` with an empty build folder, from 00:19 on
2026-12-23, sharing the machine with the ECO 4 sign-off record of run r33
and two CI runs.

::

   cdeq_stream: SIGNOFF PASS cdeq_stream: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   rishi_cdeq: SIGNOFF PASS rishi_cdeq: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   rishi_cdeq_eco1: SIGNOFF PASS rishi_cdeq_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults
   cdeq_stream_eco2: SIGNOFF PASS cdeq_stream_eco2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   rishi_cdeq_eco2: SIGNOFF PASS rishi_cdeq_eco2: 30 passed; not applicable: lock, antenna, rebuilt, faults
   cdeq_stream_eco3: SIGNOFF PASS cdeq_stream_eco3: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   rishi_cdeq_eco3: SIGNOFF PASS rishi_cdeq_eco3: 30 passed; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF FAIL rishi_cdeq_eco4 (not signed off): 28 passed; failed: goals, record; not applicable: lock, antenna, rebuilt, faults
     fail cells_added: 2 (at most 0) [open: tool: ...]
     error run: runs/signoff.csv has no row for rishi_cdeq_eco4: run once with --record, and commit it

The final DEFs begin ``e33ac5cd``, ``10954738``, ``d17e6fd5``,
``2b2a49aa``, ``968038f3``, ``dadb685a`` and ``72d4b99f``, those of runs
r21, r21, r23, r26, r26, r29 and r29 (``md5sum -c`` of
tests/cases/release_1_0.md5 to release_1_3.md5: every file OK), and the
ECO 4 top's begins ``d4ccda2d``, that of run r33.

Release 1.4 is not signed off at the ECO 4 level, for two reasons:

- ``record``: the release commit did not yet hold the level's row of
  runs/signoff.csv. Run r33 wrote it with ``--record``, and it was
  committed after (commit c504381), so a later release run compares it.
- ``goals:cells_added``: sign-off reads 2 cells added for a top that adds
  none. signoff/pending holds the row, with ``make eco4-cells`` standing
  in, which passed in this run. Under ``--release`` an open row fails
  the level.

All 28 other checks of the level passed, among them frozen (8 of 8),
equiv, rtl, gatesim, slack, electrical, drc and lvs.

Own checks and hand-off
=======================

Every own check that had ended when this record was written ended with
status 0, among them ``eco4-compat``, ``eco4-cells``, ``eco4-reset-sim``,
``eco4-targets``, ``eco4-flat-timing``, ``eco4-scan-en-share``,
``eco4-power-slack`` and ``eco4-spread``. ``make handoff`` wrote the set
of release 1.4 (``build/handoff/cdeq_stream_eco3`` and
``build/handoff/rishi_cdeq_eco4``, the spare list among it) and its view
gate passed. ``eco3-view-check``, now a step of ``make signoff``, passed
with both limits on the partition views written with the timer setting
of release 1.4:

::

   mode     corner  pins           views            flat  optimism  pessimism
   func     SS      1152   +35.8 / +35.6   +36.3 / +36.3      -0.3       -4.2
   shift    SS      1148  +208.7 / +63.3  +209.5 / +64.0      -0.4       -4.2
   capture  SS      1156   +35.8 / +35.6   +36.3 / +36.3      +0.3       -4.2
   func     FF      1152  +240.7 / +10.0  +241.7 / +10.6      -0.5       -1.7
   shift    FF      1148  +574.0 / +19.3  +574.7 / +20.2      -0.3       -1.4
   capture  FF      1156  +240.7 / +10.0  +241.7 / +10.6      -0.4       -1.7
   PASS

``tap_load`` hold no longer leads the pessimism column, and the row
``eco3-view-check`` of signoff/pending is closed. The hand-off SDC of the
ECO 4 top reads +35.1 ps setup and +7.3 ps hold, as sign-off.

The run ended at 03:20 after 181 minutes. Of its 54 steps, 53 ended with
status 0: the seven levels of releases 1.0 to 1.3, the hand-off and every
own check of releases 1.0 to 1.4, ``eco4-scan-sim`` (70 chains through
the spliced flops), ``eco4-shift-ir`` (0.581% VDD and 0.587% VSS at 1.25
times shift power), ``eco4-worst-paths`` and ``handoff-sdc-check`` among
them. ``rishi_cdeq_eco4`` ended with status 1 for the two reasons above,
so make printed it without the word open and exited 2.
