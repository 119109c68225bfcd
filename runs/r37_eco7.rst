============================================================
r37: ECO 7, the AHB response held low around a fabric reset
============================================================

ECO 7 patches the routed top of release 1.6 (level ``rishi_cdeq_eco7``,
start ``rishi_cdeq_eco6``) with the new cone of the ``ahb_hresp`` port,
taken from the synthesized netlists of releases 1.6 and 1.7 by
``flow/rishi_cdeq_eco1/cone_patch.py`` and applied by
``flow/rishi_cdeq_eco1/eco.tcl`` and ``flow/rishi_cdeq_eco1/close.tcl``
with the settings of ``flow/rishi_cdeq_eco7/config.mk``. The partition is
release 1.3's. The specification describes the change and derives the
goals in section 18. The layout and the bench are those of commit
074c784, and the level's sign-off ran on them with ``--record``. The
layouts of releases 1.0 to 1.6 in the build folder were checked against
the final DEFs of tests/cases/release_1_0.md5 to release_1_6.md5 on the
way.

.. image:: r37_eco7.png

The picture (``flow/rishi_cdeq_eco1/picture.tcl``) marks the cells that
the routed top of release 1.6 does not hold: the three inverters, the
AND gate and the three tap buffers at the south edge, between the AHB
slave's registers and the port.

1 The fault
===========

In release 1.6 the fabric domain reset reaches the AHB slave two or
three ``clk_fabric`` edges after ``rst_fabric_n`` falls. An address phase
with a fabric-side ERROR taken before then started the ERROR, whose first
cycle (HRESP high, HREADYOUT low) reached the port, and the domain reset
then cleared the response register: HRESP high in a wait state with no
second cycle. ``ahb_hreadyout`` was already held by the release stage
and the domain reset, and ``ahb_hresp`` was not. The mend gates the port
by the same two terms; the state machine is unchanged.

2 The stages
============

The ECO stage places the patch and routes every net whose pins changed,
and the closing stage repairs the new logic on extracted wires:

::

   cone_patch: 1 ends changed, 0 of them on new registers
   gates by cell     INVx1_ASAP7_75t_R 3, AND3x1_ASAP7_75t_R 1
   eco: 7 cells added, 2 base cells removed, 0 registers stitched into chains
   eco: 7 cells added in all, 10 nets routed again
   eco routed ss         setup    -3.4 ps, hold    34.1 ps, setup tns    -3.4 ps, hold tns     0.0 ps
   eco repaired ff_shift   setup   434.7 ps, hold     7.3 ps, setup tns     0.0 ps, hold tns     0.0 ps
   eco: 0 cells added, 0 nets routed again

The stages take 15 s and 18 s, and the router leaves no fault. The
-3.4 ps at SS is ECO 5's base path to ``u_loader.tap_set[3]``, which the
stage's own timer reads short (-2.5 ps in release 1.6) and sign-off reads
clear. The closing stage holds the base's nets, so it leaves that path
alone and adds nothing.

3 How it got there
==================

- The patch's one changed end is the output port, which the patch
  script did not handle: it stopped on a changed port by design. The
  port's new cone now feeds the input of the port's output buffer in the
  base.
- The first layout added 26 cells and routed 21 and 17 nets in the two
  stages. The patch had drawn its four gates to base gates that share a
  name with the new netlist's gates, which are other cells, so they
  landed 40 to 70 um north of their registers, and the ECO stage's repair
  and the closing stage buffered their wires (11 and 8 buffers). ECO 7
  now draws new cells to base registers, macros and ports alone
  (``ECO_PLACE_BY_REGISTERS``); the patches of ECO 1, 5 and 6 keep the old
  rule, so their DEFs keep their md5 sums. The second layout adds 7 cells.
- A partial sign-off of that layout failed the RTL check: the RTL had
  renamed the response register ``hresp_q``, and the check matched the
  layout's register ``u_ahb_regs.ahb_hresp`` to the RTL's gated net of
  that name, whose cone holds the fabric release stage. The register
  keeps its name ``ahb_hresp`` and the slave's output is
  ``ahb_hresp_out``. The patch and the final DEF are the same byte for
  byte, and the RTL check passes. This is the layout of the run.

4 Sign-off
==========

The level's sign-off (``signoff run signoff/rishi_cdeq_eco7.toml -j 8
--record``) passed every check; the record row, which this run wrote, is
not compared on its first run:

::

   PASS  frozen       7 of 7 items passed, 92 s
   PASS  equiv        6 of 6 items passed, 141 s
   PASS  electrical   19 of 19 items passed, 165 s
   PASS  slack        63 of 63 items passed, 166 s
   PASS  rtl          6 of 6 items passed, 335 s
   PASS  coverage     3 of 3 items passed, 460 s
   PASS  bench        17 of 17 items passed, 469 s
   PASS  power        4 of 4 items passed, 480 s
   PASS  lvs          7 of 7 items passed, 613 s
   PASS  ir           2 of 2 items passed, 631 s
   PASS  mutants      2 of 2 items passed, 1366 s
   PASS  drc          3 of 3 items passed, 1438 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS rishi_cdeq_eco7: 30 passed; not applicable: antenna, rebuilt, faults, record

The partition's run of release 1.6 (``signoff run
signoff/cdeq_stream_eco3.toml``, SIGNOFF PASS), which the top's power, IR
and levels checks read, stands in the same build folder.

The figures of release 1.6 (run r36) and release 1.7 are listed in the
following table.

======================================= ============== ==============
Figure                                  release 1.6    release 1.7
======================================= ============== ==============
setup slack, worst mode at SS           +8.55 ps       +8.55 ps
hold slack, worst mode at FF            +7.29 ps       +7.29 ps
flat setup and hold across levels       +16.1, +8.2 ps +18.0, +8.2 ps
synthesized top cells                   5,928          5,924
cell area (top's own cells)             1,680.9 um2    1,681.2 um2
cells added, removed (against base)     173, 66        7, 2
nets rerouted (goal 54)                 765            12
leakage at TT (goal 0.2706 mW)          0.27056 mW     0.27056 mW
power at TT (goal 126.88 mW)            126.86 mW      126.86 mW
static IR at workload, worst rail       0.32%          0.32%
timed endpoints                         20,662         20,662
mutants caught, all and control         96.7%, 100%    96.7%, 100%
======================================= ============== ==============

The worst setup paths at sign-off are those of release 1.6:
``scan_in[51]`` into ``u_stream3`` (+8.6 ps), ``u_loader.skip[0]`` to
``u_loader.tap_set[20]`` (+18.3 ps) and ``u_bridge.request_address[5]``
to ``result_rdata[6]`` (+19.6 ps); the worst hold paths at FF are the
shift paths between port registers (+7.3 ps). The port's new path has
873.5 ps of setup at SS and 82.3 ps of hold at FF in flat timing.

Flat timing reads +18.0 ps where release 1.6's run read +16.1 ps on the
same path, ``scan_in[51]`` into stream 3, whose cells and wires the ECO
does not touch. The difference is in the partition's wires: the check
takes sign-off's extraction of the partition when it is newer than the
partition's DEF, and otherwise extracts the partition itself. Run r36's
check extracted the partition itself, and that extraction gave 4.3 ps
less clock insertion at the capture flop and 2.6 ps less at the launch;
this run's check took sign-off's. Both runs extracted the top
themselves.

5 Own checks
============

Every own check of release 1.7 passed:

=========================== ==============================================
Check                       Result
=========================== ==============================================
``make eco7-frozen``        the committed exceptions equal the stage's
                            lists: 2 removed gates, no new register
``make eco7-compat``        release 1.6's bench, 12 of 12 runs, no listed
                            mismatch
``make eco7-reset-sim``     3 runs, no control output unknown after reset
``make eco7-scan-sim``      70 chains, 27,196 flops, lengths 379 to 396,
                            each chain leaves each clock-tree leaf once;
                            every flop flushed and probed
``make eco7-flat-timing``   setup +18.0 ps, hold +8.2 ps in every mode
``make eco7-worst-paths``   worst setup through new cells +873.5 ps
                            (``domain_stage[1]`` to ``ahb_hresp``), worst
                            hold +76.4 ps in shift at FF
                            (``release_stage[1]`` to ``ahb_hresp``)
``make eco7-targets``       SLVT 3.53%, hold cells 5.21%, channels
                            5.67 um, no pin on a wrong edge
``make eco7-shift-ir``      0.582% VDD and 0.588% VSS at 1.25 times shift
                            power (limit 2.25%)
``make eco7-scan-en-share`` the block's constraints leave the partitions'
                            ``scan_en`` pins free, and the layout's bound
                            holds at SS, FF and TT
``make eco7-power-slack``   every mode's worst slacks within 1 ps of
                            sign-off's
``make handoff``            release 1.7's set written; the partition's
                            views read at most +0.3 ps above flat timing
                            (limit 0.5 ps) in every mode at SS and FF
``make handoff-sdc-check``  every port's slack under the standalone SDC
                            within 1 ps of the project constraints
=========================== ==============================================

The bench patch's test fails on release 1.6's RTL (the reset_edges run,
144 errors, with seeds 1 to 8 alike) and passes on ECO 7's. Three hand
mutants of the new gate fail it: the release stage dropped (112 errors),
the domain reset dropped (32) and the response register's reset removed
(96).

6 Not checked or weak
=====================

- The bench tests address phases at the last edge with the port low, at
  r1 and r2, and at the edge before the fall; phases at r3 and r4, which
  the rule covers too, are not tested.
- The response is sampled once a cycle and just after the fall, in
  zero-delay simulation, with falls and releases kept 50 to 100 ps clear
  of clock edges; a glitch of the gate within a cycle and a fall racing
  an edge are not simulated.
- The sample-domain rounds hold the sample reset low throughout, so a
  SAMPLE_RESET that changes between the address phase and service is
  not covered, and the rounds do not check ``ahb_hrdata`` or that an
  errored write changed nothing.
- The halfword rounds use word-aligned addresses only.
- No mutant of the draw fell on the new gate; the hand mutants above
  stand in for it.
- The closing stage's own timer reads ECO 5's ``tap_set[3]`` path 3.4 ps
  short, 0.9 ps worse than in release 1.6, and ends its setup repair with
  a warning; sign-off reads that path clear.
- Whole-cone copy is still the rule of the patch, and the spares of
  release 1.3 stay unused.
- Flat timing chooses between sign-off's wires and its own extraction by
  file dates, not by content (section 4), so its figure can move by about
  2 ps between runs of the same layout.
- The partition's sign-off run read by this run is that of run r36's
  session; run r38 later repeated every level from a clean checkout.
