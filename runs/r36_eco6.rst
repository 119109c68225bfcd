===================================================================
r36: ECO 6, transfers around short resets and the held reset notice
===================================================================

ECO 6 patches the routed top of release 1.5 (level ``rishi_cdeq_eco6``,
start ``rishi_cdeq_eco5``) with the changed input cones of the AHB slave
and the domain bridge, taken from the synthesized netlists of releases
1.5 and 1.6 by ``flow/rishi_cdeq_eco1/cone_patch.py`` and applied by
``flow/rishi_cdeq_eco1/eco.tcl`` and ``flow/rishi_cdeq_eco1/close.tcl``
with the settings of ``flow/rishi_cdeq_eco6/config.mk``. The partition is
release 1.3's. The specification describes the change and derives the
goals in section 17. The layout is that of commit d89c019, and the
level's sign-off ran on it with the bench patch of commit b6fe46b
and ``--record``. A later commit of the bench adds a check that
SAMPLE_RESET reads 1 after each of two close sample resets; the run did
not include it, and sign-off's bench, coverage and mutants passed on it
separately. Releases 1.0 to 1.5 were rebuilt from an empty build
folder first, to the final DEFs of tests/cases/release_1_0.md5 to
release_1_5.md5.

.. image:: r36_eco6.png

The picture (``flow/rishi_cdeq_eco1/picture.tcl``) marks the cells that
the routed top of release 1.5 does not hold: the AHB slave's and the
bridge's cones along the south strip and in the west column, and the tap
buffers beside the base registers whose nets feed the patch, some in the
channel between streams 0 and 1.

1 The stages
============

The ECO stage places the patch and routes every net whose pins changed,
and the closing stage repairs the new logic on extracted wires:

::

   cone_patch: 33 ends changed, 16 of them on new registers
   eco: 132 cells added, 66 base cells removed, 8 registers stitched into chains
   eco placed ss         setup   -57.3 ps, hold    27.0 ps
   eco: 135 cells added in all, 224 nets routed again
   eco routed ss         setup    -2.5 ps, hold    34.1 ps, setup tns    -2.5 ps, hold tns     0.0 ps
   eco routed ff_shift   setup   434.6 ps, hold    -6.8 ps, setup tns     0.0 ps, hold tns    -8.5 ps
   eco repaired ss         setup    -2.5 ps, hold    34.1 ps, setup tns    -2.5 ps, hold tns     0.0 ps
   eco repaired ff_shift   setup   434.6 ps, hold     7.8 ps, setup tns     0.0 ps, hold tns     0.0 ps
   eco: 38 cells added, 112 nets routed again

The stages take 24 s and 15 s on 8 threads, and the router leaves no
fault. The -2.5 ps at SS is ECO 5's base path ``candidate[2]`` to
``tap_set[3]``, which the stage's own timer reads short and sign-off reads
clear. The closing stage holds the base's nets, so it leaves that path
alone; its 31 slew buffers, 7 hold buffers and sized cells are on the
ECO's own nets, the hold buffers on the new registers' scan paths in
shift at FF.

2 How it got there
==================

Each layout was judged at sign-off's frozen, equiv, electrical and slack
checks (``--only``), and each fix went into the next layout:

- The first patch stopped at once: ``u_ahb_regs.ahb_hrdata[11]$_DFF_P_``
  was not in the base layout. ECO 5 had kept such registers under the
  names of release 1.4's netlist (``$_SDFF_PP0_``), while release 1.5's
  netlist names them by the kind that its synthesis inferred. The patch
  now matches a register to the layout by its name without the kind,
  where that name is unique. The second patch stopped on the new
  synchronizer, whose second stage has only a new register in its cone
  and so no placed cell to start from; such a register now starts at the
  mean of the new registers that feed it. The patches of ECO 1 and ECO 5
  come out as before, and their DEFs keep their md5 sums.
- The first layout passed frozen, equiv, crossings, electrical and slack
  (+11.6 ps, +6.9 ps) with 214 cells added and 1,338 nets rerouted. Its
  patch held 60 changed ends: the RTL also cleared the read data when a
  new address phase replaced a transfer, which no port shows, since
  ``ahb_hreadyout`` is low then, and which put every ``ahb_hrdata``
  register's cone in the patch. The RTL no longer does it, and the patch
  fell to 33 ends and 95 gates.
- The closing stage's setup repair, started by the -2.5 ps base path
  above, buffered every base path under its 25 ps margin: 40 buffers on
  the ``scan_in[53]`` path into stream 3 and 8 hold buffers on the
  receive port, none of which the ECO touches. The level now holds the
  base's nets through the timing repair (``ECO_REPAIR_OWN_NETS``), and the
  closing stage adds 38 cells where it added 79. This is the layout of
  the run.

The layout costs 3.2 ps of setup against release 1.5 on its worst path,
``scan_in[51]`` into stream 3 (+11.8 to +8.6 ps): the net of the port's
input buffer gained 0.93 fF where the router moved it beside the patch's
wires; no cell on the path changed.

3 Sign-off
==========

The level's sign-off (``signoff run signoff/rishi_cdeq_eco6.toml -j 5
--record``) passed every check; the record row, which this run wrote, is
not compared on its first run:

::

   PASS  frozen       7 of 7 items passed, 58 s
   PASS  equiv        6 of 6 items passed, 214 s
   PASS  electrical   19 of 19 items passed, 239 s
   PASS  slack        63 of 63 items passed, 240 s
   PASS  lvs          7 of 7 items passed, 384 s
   PASS  coverage     3 of 3 items passed, 476 s
   PASS  bench        17 of 17 items passed, 494 s
   PASS  power        4 of 4 items passed, 516 s
   PASS  ir           2 of 2 items passed, 655 s
   PASS  mutants      2 of 2 items passed, 1788 s
   PASS  drc          3 of 3 items passed, 1822 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS rishi_cdeq_eco6: 30 passed; not applicable: antenna, rebuilt, faults, record

The partition's own run (``signoff run signoff/cdeq_stream_eco3.toml``),
which the top's power, IR and levels checks read, gave SIGNOFF PASS with
30 checks in the same build folder.

The figures of release 1.5 (run r35) and release 1.6 are listed in the
following table.

======================================= ============== ==============
Figure                                  release 1.5    release 1.6
======================================= ============== ==============
setup slack, worst mode at SS           +11.77 ps      +8.55 ps
hold slack, worst mode at FF            +7.28 ps       +7.29 ps
flat setup and hold across levels       +13.1, +7.3 ps +16.1, +8.2 ps
synthesized top cells                   5,903          5,928
cell area (top's own cells)             1,670.1 um2    1,680.9 um2
cells added, removed (against base)     638, 248       173, 66
nets rerouted (goal 1,146)              2,599          765
leakage at TT (goal 0.2706 mW)          0.27043 mW     0.27056 mW
power at TT (goal 127.12 mW)            126.84 mW      126.86 mW
timed endpoints                         20,606         20,662
======================================= ============== ==============

The worst setup paths at sign-off are ``scan_in[51]`` into ``u_stream3``
(+8.6 ps), ``u_loader.skip[0]`` to ``u_loader.tap_set[20]`` (+18.3 ps) and
``u_bridge.request_address[5]`` to ``result_rdata[6]`` (+19.6 ps); the
worst hold paths at FF are the shift paths between port registers
(+7.3 ps), as in release 1.5. Flat timing reads the worst path 7.5 ps
better than sign-off's views (+16.1 ps).

4 Own checks
============

Every own check of release 1.6 passed:

=========================== ==============================================
Check                       Result
=========================== ==============================================
``make eco6-frozen``        the committed exceptions equal the stage's
                            lists: 66 removed gates, 8 new registers
``make eco6-compat``        release 1.5's bench, 12 of 12 runs, no listed
                            mismatch
``make eco6-reset-sim``     3 runs, no control output unknown after reset
``make eco6-scan-sim``      70 chains, 27,196 flops, lengths 379 to 396,
                            each chain leaves each clock-tree leaf once;
                            every flop flushed and probed
``make eco6-flat-timing``   setup +16.1 ps, hold +8.2 ps in every mode
``make eco6-worst-paths``   worst setup through new cells +278.1 ps
                            (``ahb_haddr[9]`` to ``state[0]``), worst hold
                            +10.3 ps in shift (``notice_clear`` to
                            ``u_running_sync``)
``make eco6-targets``       SLVT 3.53%, hold cells 5.21%, channels
                            5.67 um, no pin on a wrong edge
``make eco6-shift-ir``      0.582% VDD and 0.589% VSS at 1.25 times shift
                            power (limit 2.25%)
``make eco6-scan-en-share`` the block's constraints leave the partitions'
                            ``scan_en`` pins free, and the layout's bound
                            holds at SS, FF and TT
``make eco6-power-slack``   every mode's worst slacks within 1 ps of
                            sign-off's
``make handoff``            release 1.6's set written; the partition's
                            views read at most +0.3 ps above flat timing
                            (limit 0.5 ps) in every mode at SS and FF
``make handoff-sdc-check``  every port's slack under the standalone SDC
                            within 1 ps of the project constraints
=========================== ==============================================

``make eco6-worst-paths`` first stopped on a path from one new register
to the next along a scan chain, since the list of new cells escapes the
brackets in register names and the timer's report does not; the check
now reads the names without the escapes.

The bench patch's tests fail on release 1.5's RTL (the library,
reset_edges and resets runs, 31, 61 and 12 failures) and pass on ECO 6's:
bench 17 of 17, coverage 100% of lines and 99.7% of branches, mutants
96.7% and 100% (the known clock-gate SE survivor).

5 Not checked or weak
=====================

- Setup at SS fell from +11.8 to +8.6 ps at the top, on a base path that
  the ECO does not touch, from the router's move of one net (section 2).
  Flat timing reads +16.1 ps.
- The closing stage's own timer still reads ECO 5's ``tap_set[3]`` path
  2.5 ps short, so its setup repair ends with a warning; the base's nets
  are held, and sign-off reads that path clear.
- The patch again copies whole cones (95 gates) and leaves the spares of
  release 1.3 unused.
- After a short ``rst_fabric_n``, a fabric-side ERROR transfer completed
  at the first or second edge after the release shows ``ahb_hresp`` high
  in a wait state until the domain reset clears it (also in release 1.5;
  not part of this ECO).
- A write whose data phase the fall meets is dropped only where the fall
  reaches the reset synchronizer before the edge that takes the write
  data; zero-delay simulation cannot show the edge case.
- The bench: ``held`` set by an address phase while the slave is busy
  can be tied to 0 with no port showing it, since the domain reset
  recomputes ``held`` at the third and fourth edges after the release;
  a mutant that drops the notice's state for a reset met while the old
  acknowledge is high is caught in about 9 of 96 rounds, by a 5 ns window
  taken from measurement; the early ``LIB_CMD`` rounds all ended ERROR,
  so their OKAY branch never ran; the access stream under two close
  sample resets also passes on release 1.5; the first ERROR cycle after
  a fabric reset is not checked by the bench.
- A clean ``make -j 3 signoff`` of release 1.6 was not run. CI on a clean
  clone of commit 1d3b999 with an empty HOME passed 32 of 32 steps.

