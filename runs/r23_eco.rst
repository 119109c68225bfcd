=====================================
r23: functional ECO 1 on the routed top
=====================================

Functional ECO 1 adds the sweep skip mask of release 1.1 to the routed top
of release 1.0 (Rishi-CDEQ chromatic dispersion equalizer, section 7.4).
The base was rebuilt from a clean checkout, and both final DEFs are those
of run r21 byte for byte (``make base-check``):

::

   build/cdeq_stream/final/cdeq_stream.def: OK
   build/rishi_cdeq/final/rishi_cdeq.def: OK

The patched RTL was synthesized, and the fan-in cones of the 103 register
inputs that it changes were copied into the routed base database: 11 new
registers and 389 gates, with 307 gates of the old cones swept. The new
cells were placed in free rows next to their loads with every base cell
fixed, the new flops were stitched into the top's chains on the clock-tree
leaf of their neighbour, and the changed nets were routed again. The run
that decided the release is the sign-off of the level ``rishi_cdeq_eco1``
with ``--record`` at commit bd9aebf, which gave SIGNOFF PASS with 30
checks passed. The picture marks the 522 cells that the base does not
hold (all but the partitions and SRAMs hidden).

.. image:: r23_eco.png
   :width: 500

1 What failed on the way
========================

The first sign-off of the ECO level failed parasitics and slack. 28 nets
had partial parasitics, all of them on pins of the eight new
``u_loader`` registers, and a hold path between two of them read -20.9 ps
at FF:

::

   FAIL  parasitics   0 of 3 items passed, 508 s
           fail SS: 28 of 12363 loaded nets have no or partial parasitics (unrouted or open?): _00249_, _00250_, _00255_, _00572_, _01075_ and 23 more
           fail hold/func/FF: -0.020925 ns (at least 0), u_loader.included[2]$_SDFFE_PP0P_/QN to u_loader.irq$_SDFF_PP0_/SI; 1 of 5557 endpoints miss, by 0.02092 ns in all

The ECO stage had created the registers with bare brackets in their names
(``u_loader.included[2]``), where the base's names carry them escaped, so
the extracted wires of their pins were written under one name and read
back under another. The timer then saw the scan net
``included[2]/QN`` to ``irq/SI`` as a pin capacitance alone (32.7 ps
against 65.8 ps of clock-to-output, and no wire delay), on a path with
51 ps of clock skew between a channel leaf and a strip leaf. With the
extracted wire the same path meets hold by 36 ps. The ECO stage now
escapes the brackets, and parasitics pass with every net annotated
(commit bd9aebf).

The bench runs of the ECO, written from the specification, found a fault
in the patched loader. ``skip_writes`` sets and clears stream 0's SKIP
bit within one dwell, and the stream came back into the dwell count at
once, where the specification keeps it out until the next load. Streams
1 to 3 swapped one load early. The loader now clears the stream from its
included set when the bit is set (commit eeb4f05), and all 17 bench runs
pass.

With that fix the cone changed, and setup on routed wires fell to -8.9 ps
at SS before repair and 8.3 ps after it, on ``u_loader.candidate[3]`` to
``tap_set[20]`` through a new ``INVx1`` with a fanout of 5. The ECO's
repair, which sizes only the ECO's own cells, stopped at its margin of
5 ps. With a margin of 25 ps it reaches 28.7 ps on the flow's wires, and
sign-off reads 39.8 ps.

2 Before and after
==================

The base top is that of release 1.0 (run r22, the same layout as r21) and
the ECO top that of this run, both at sign-off, as listed in the following
table. Slack is in ps, setup at SS and hold at FF unless named.

================================ ================= =================
Figure                           base top (r22)    ECO top (r23)
================================ ================= =================
setup func, capture SS           +49.8             +39.8
setup func, capture FF           +240.9            +239.3
setup shift SS                   +135.4            +113.0
setup shift FF                   +470.6            +465.0
hold func, capture, shift SS     +31.2             +31.2
hold func, capture, shift FF     +6.0              +7.3
TNS, every mode and corner       0                 0
synthesized cells                5,838             5,892
placed cells                     10,967            11,182
cells added, removed             n/a               522, 307 (goal 640)
cells moved, resized in the base n/a               0, 0
nets routed again                n/a               1,709 (goal 2,037)
wire length                      157,068 um        167,788 um
hold cells, all modes            5.42%             5.37%
SLVT share                       5.66%             6.78%
static IR at workload            0.27% VDD,        0.27% VDD,
                                 0.32% VSS         0.32% VSS
power on the workload at TT      128.71 mW         128.74 mW
router violations, DRC           0, 0              0, 0
================================ ================= =================

The goals and their derivation from the cone stand in
signoff/rishi_cdeq_eco1.toml. Of the 522 cells added, 400 are the patch,
113 are buffers that the ECO stage's electrical repair put on 31 nets that
the patch loads (102 for slew and 11 for length), and 9 are hold cells.
The hold cells of the top grow by 2 in all, since the swept cones held
some. Wire grew by 10,720 um: the frame
taps of streams 1 to 3 run up to 200 um from the port registers to the
loader, and incremental global routing, which began with 832 overflowed
edges, detoured the changed nets and their neighbours to clear them.

Shift setup at SS fell by 22 ps because the electrical repair of the ECO
stage put two ``max_length`` buffers on ``test_mode``, which the patch
loads, on its path to the asynchronous pins of ``u_shift_clock``. The
hold-cell and SLVT figures come from ``make eco1-targets`` on this build.
Flat timing and the other own checks of the ECO top are recorded with
the release run, r24.

3 Frozen base
=============

The frozen check compares the ECO's final DEF with the base's routed top:

::

   PASS  frozen       7 of 7 items passed, 162 s
           note: placement: frozen.except allows 307 changes
           note: clock_tree: frozen.except allows 11 changes

The 307 exceptions of placement are the removed gates of the old cones,
and the 11 of the clock tree the new registers, listed in
signoff/rishi_cdeq_eco1.frozen.toml, which ``make eco1-frozen`` writes
again from the ECO stage's lists and compares.

4 Not met or not checked
========================

Seven of the nine release 1.0 bench runs pass unchanged on the ECO RTL
(``make eco1-compat``). ``ahb`` writes ones to ``SWEEP_CFG`` [27:24],
which 1.1 gives to SKIP, and ``sweep`` expects REFILL_BUSY while stream 2
lags, where the 1.1 refill has ended. Both follow from the 1.1 rules, so
they stand in signoff/pending (design review, item E1), and the patched
bench keeps both runs with those two expectations changed.

The hand-off SDC of the top's capture mode fails its check on one warning,
since the constraint that bounds ``scan_en`` at the partitions' pins names
pins that the timer does not take as endpoints. It also stands in
signoff/pending.
