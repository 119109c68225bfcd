=====================================
r22: release 1.0
=====================================

Release 1.0 is commit b617aed. It holds the stock flow of run r21 and the
record of run r21 in runs/signoff.csv, against which the release bars
compare each figure. From a clean checkout of that commit with an empty
build folder, ``make signoff SIGNOFF_ARGS=--release`` rebuilt both levels,
ran the sign-off of each level with the release bars, and ran the own
checks. A first attempt that also asked for ``--record`` stopped at once,
since a release compares with the record and does not write it:

::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The final DEF of each level is that of run r21 byte for byte, so every
layout figure of run r21 holds for the release.

::

   e33ac5cd0d7cbf625f7929fc85735234  cdeq_stream/final/cdeq_stream.def  (r21 and r22)
   1095473874c573fcab35d9f3f80400d3  rishi_cdeq/final/rishi_cdeq.def    (r21 and r22)

1 Sign-off with the release bars
================================

Both levels passed every bar, the record comparison among them:

::

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cdeq_stream: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rishi_cdeq: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check had no locked copy beside the separate checkout and
compared nothing; ``signoff lock`` in the project passes. signoff/pending
holds no row, so nothing stands open against the release bars.

2 Own checks
============

Every own check passed, with the figures of run r21. The run took 74
minutes.

::

   PASS flat timing
   cdeq_stream  hold buffers   1,307 cells, 104.7 of 5,086.7 um2           2.06%   limit under 8%
   rishi_cdeq   hold buffers   1,171 cells, 86.0 of 1,585.4 um2            5.42%   limit under 8%
   PASS SLVT, hold-buffer, channel and pin-side targets; utilization not judged
   scan description rishi_cdeq: PASS, every chain leaves each clock-tree leaf once
   scan_sim cdeq_stream: PASS
   scan_sim rishi_cdeq: PASS
     VDD: 1.061 mV, 0.152% at 1.25 times shift power (limit 0.750%, 0.6% at shift power), met, ...
     VDD: 4.056 mV, 0.579% at 1.25 times shift power (limit 2.250%, 1.8% at shift power), met, ...
     VSS: 4.098 mV, 0.585% at 1.25 times shift power (limit 2.250%, 1.8% at shift power), met, ...
   SHIFT IR PASS

Flat timing met every mode, corner and pair of shift phases with TNS 0
(setup +22.2 ps at SS, hold +6.0 ps at FF), and the sign-off figures of
both levels equal those of run r21 but for the bench's run time.

3 Hand-off
==========

``make handoff`` (part of ``make signoff``) wrote the set that the
integration notes list (doc/integration.rst, section 6) into
``build/handoff``:

::

   handoff cdeq_stream: cdeq_stream.def cdeq_stream.gds cdeq_stream.lef cdeq_stream.odb cdeq_stream.scan cdeq_stream.v cdeq_stream_ff.lib cdeq_stream_ff.spef cdeq_stream_ss.lib cdeq_stream_ss.spef cdeq_stream_tt.lib cdeq_stream_tt.spef sdc
   handoff rishi_cdeq: rishi_cdeq.def rishi_cdeq.gds rishi_cdeq.lef rishi_cdeq.odb rishi_cdeq.scan rishi_cdeq.v rishi_cdeq_ff.lib rishi_cdeq_ff.spef rishi_cdeq_ss.lib rishi_cdeq_ss.spef rishi_cdeq_tt.lib rishi_cdeq_tt.spef sdc

The release's layout pictures are those of run r21 (r21_release.png,
r21_stream.png), since the final DEFs are the same.
