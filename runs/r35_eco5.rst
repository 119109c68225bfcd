=================================================================
r35: ECO 5, bridge reset handshake, held transfer and pass end
=================================================================

ECO 5 patches the routed top of release 1.4 (level ``rishi_cdeq_eco5``,
start ``rishi_cdeq_eco4``) with the changed input cones of the domain
bridge, the AHB slave and the loader, taken from the synthesized
netlists of releases 1.4 and 1.5 by ``flow/rishi_cdeq_eco1/cone_patch.py``
and applied by ``flow/rishi_cdeq_eco1/eco.tcl`` and
``flow/rishi_cdeq_eco1/close.tcl`` with the settings of
``flow/rishi_cdeq_eco5/config.mk``. The partition is release 1.3's. The
specification describes the change and derives the goals in section 16.
The layout is that of commit 2d8fa13, and the level's sign-off ran on it
with the bench of commit 8672ba8 and ``--record`` after.

.. image:: r35_eco5.png

The picture (``flow/rishi_cdeq_eco1/picture.tcl``) marks the cells that
the routed top of release 1.4 does not hold: the patch in the west
column beside the loader, the bridge and the library SRAMs, the AHB
slave's cones along the south strip, and the tap buffers beside the
loader's and the port registers' flops.

1 The stages
============

The ECO stage places the patch and routes every net whose pins changed,
and the closing stage repairs the new logic on extracted wires:

::

   cone_patch: 97 ends changed, 10 of them on new registers
   eco: 466 cells added, 248 base cells removed, 5 registers stitched into chains
   eco placed ss         setup   -81.8 ps, hold    -0.8 ps
   eco: 490 cells added in all, 800 nets routed again
   eco routed ss         setup  -232.0 ps, hold    -5.5 ps, setup tns -1070.9 ps, hold tns   -15.1 ps
   eco repaired ss         setup    -4.4 ps, hold    34.1 ps, setup tns    -6.9 ps, hold tns     0.0 ps
   eco repaired ff         setup   210.1 ps, hold     8.6 ps, setup tns     0.0 ps, hold tns     0.0 ps
   eco: 148 cells added, 450 nets routed again

The stages take 120 s and 32 s on 8 threads. The router leaves no fault,
so the closing stage's second routing rounds do not run. The flow's own
estimate at SS reads -7.6 ps after extraction; sign-off reads +11.8 ps
(section 3).

2 How it got there
==================

Each layout was judged at sign-off's equiv, frozen, electrical and slack
checks (``--only``), and each fix went into the next layout:

- The first patch stopped at once: a register whose reset or enable
  changed has another kind in its synthesized name
  (``ahb_hrdata[11]$_SDFF_PP0_`` against ``$_DFF_P_``), and the patch
  took 23 such registers as removed. They are now matched by name
  without the kind. The second stopped on a name of ECO 1's cells
  (``eco1__06557_``); the ECO's cells now take the prefix ``eco5_``.
- The first layout (RTL of commit 09c7b04) failed equiv on
  ``ahb_hrdata[16]`` and on ``u_loader.sweep_state``, electrical on six
  slew pins (0.436 ns against 0.32) and on 16 AHB input ports that met
  logic with no buffer between; slack passed. A new register spliced
  behind ``ahb_hrdata[16]`` had taken over the output port, since any net
  with a port counted as a scan path; only ``scan_out`` ports count now.
  The random patterns missed the end of a pass, one term of a wide
  condition, in the sweep's registers; the sweep's enable and
  ``IRQ_STATUS`` [1] are now named to the patch as changed. The copied
  cones read the AHB ports before their kept buffers; a port reference
  now takes the buffer's output.
- Named as changed, the sweep's state register took a copy of its whole
  cone, and its path from stream 3's frame tap through seven buffers
  missed setup by 246 ps. The RTL now keeps that register's function of
  release 1.4, so the sweep goes idle one cycle after SWEEP_DONE where a
  combiner is still busy (specification, section 16.1).
- With the slew repair of the closing stage on every net, it hung chains
  of buffers on base nets and setup fell to -165 ps (``u_loader.restart``
  to ``irq_status[1]``). It now buffers only nets that new cells drive.
- The router then left 1,295 faults, gathered in the west column at 30 to
  40 um by 55 to 75 um, where the patch's cells had been placed at the
  mean of their connections. Four free sites now stand beside each new
  cell, and the closing stage routes nets in faults again up to twice.
- The refill's state register had been taken as changed, since the new
  synthesis built its cone from other registers with the same values;
  its copy missed setup by 468 ps at placement (``read_count[0]`` to
  ``refill_state[2]``). It is now named as kept.
- Sign-off then read setup +7.2 ps with one pin at 0.324 ns of slew, and
  with the closing stage's margin raised to 40 ps, -49 ps on
  ``refill_state[1]`` to ``result_error``: the copy of the loader's error
  decode in ``result_error``'s cone. The error of an answer given in
  reset moved to a register of its own (``reset_error``), so that cone
  keeps its release 1.4 function, and the slew repair takes a 20% margin.
- Sign-off then read -15.9 ps on ``last_candidate[5]`` to
  ``tap_load[1]``, a base path: the patch's loads on the candidate
  registers' nets slowed it. Each base register that feeds the patch now
  drives a buffer of its own beside it, which carries those loads (164
  buffers). This is the layout of the run.

3 Sign-off
==========

The level's sign-off (``signoff run signoff/rishi_cdeq_eco5.toml``) passed
29 checks and failed two goals, which stand in signoff/pending, and the
record row, which this run wrote:

::

   PASS  frozen       7 of 7 items passed, 75 s
   PASS  equiv        6 of 6 items passed, 122 s
   PASS  electrical   19 of 19 items passed, 135 s
   PASS  slack        63 of 63 items passed, 188 s
   PASS  drc          3 of 3 items passed, 1322 s
   FAIL  goals        5 of 7 items passed, 0 s
           fail nets_rerouted: 2599 (at most 2400)
           fail leakage_power_mw: 0.27043 (at most 0.2703)

The figures of release 1.4 (run r33) and release 1.5 are listed in the
following table.

======================================= ============== ==============
Figure                                  release 1.4    release 1.5
======================================= ============== ==============
setup slack, worst mode at SS           +35.06 ps      +11.77 ps
hold slack, worst mode at FF            +7.28 ps       +7.28 ps
flat setup and hold across levels       +22.3, +7.3 ps +13.1, +7.3 ps
synthesized top cells                   5,895          5,903
cell area (top's own cells)             n/a            1,670.1 um2
cells added, removed (against 1.4)      0, 0           638, 248
nets rerouted (goal 2,400)              86             2,599
leakage at TT (goal 0.2703 mW)          0.26967 mW     0.27043 mW
power at TT (goal 127.87 mW)            126.815 mW     126.84 mW
timed endpoints                         20,571         20,606
======================================= ============== ==============

In flat timing at SS the worst setup paths are ``scan_in[51]`` into
``u_stream3`` (+13.1 ps), ``u_loader.skip[0]`` to ``u_loader.tap_set[20]``
(+17.1 ps) and ``u_bridge.request_address[5]`` to ``result_rdata[6]``
(+19.0 ps), against +22.3 ps for release 1.4's worst flat path. The worst
hold paths at FF are the shift paths between port registers (+7.3 ps), as
in release 1.4.

4 Own checks
============

Every own check of release 1.5 passed:

=========================== ==============================================
Check                       Result
=========================== ==============================================
``make eco5-frozen``        the committed exceptions equal the stage's
                            lists: 248 removed gates, 5 new registers
``make eco5-compat``        release 1.4's bench, 12 of 12 runs, no listed
                            mismatch
``make eco5-reset-sim``     3 runs, no control output unknown after reset
``make eco5-scan-sim``      70 chains, 27,188 flops, lengths 379 to 389,
                            each chain leaves each clock-tree leaf once;
                            every flop flushed and probed
``make eco5-flat-timing``   setup +13.1 ps, hold +7.3 ps in every mode
``make eco5-targets``       SLVT 3.47%, hold cells 5.28%, channels
                            5.67 um, no pin on a wrong edge
``make eco5-shift-ir``      0.582% VDD and 0.588% VSS at 1.25 times shift
                            power (limit 2.25%)
``make eco5-scan-en-share`` the block's constraints leave the partitions'
                            ``scan_en`` pins free, and the layout's bound
                            holds at SS, FF and TT
``make eco5-power-slack``   every mode's worst slacks within 1 ps of
                            sign-off's
``make handoff``            release 1.5's set written; the partition's
                            views read at most +0.3 ps above flat timing
                            (limit 0.5 ps) in every mode at SS and FF
``make handoff-sdc-check``  every port's slack under the standalone SDC
                            within 1 ps of the project constraints
=========================== ==============================================

The bench patch's tests fail on release 1.4's RTL and pass on ECO 5's:
bench 17 of 17, coverage 639 of 639 lines and 280 of 281 branches,
mutants 29 of 30 (the known clock-gate SE survivor).

5 Not checked or weak
=====================

- Setup at SS fell from +35.1 to +11.8 ps at the top, and flat setup from
  +22.3 to +13.1 ps. The closing stage's own timer reads -4.4 ps on
  ``u_loader.tap_set[3]``, so its repair stopped short of its 25 ps
  margin.
- The patch copies whole cones, so it holds 297 gates for a change that a
  hand patch would make with far fewer; the spares of release 1.3 are
  unused by it.
- Two goals are missed (section 3 and signoff/pending).
- A hand-drawn bridge mutant that answers a refused request OKAY survived
  the bench until a library write swept against the sample reset was
  added (commit BENCHFIX); one that slows idle bridged accesses by a
  fabric cycle survives, since the documents bound no bridged access's
  wait states.
- In the fabric-reset tests ECO 5 completed the first write in all 32
  rounds, so the outcome that leaves ``LIB_DATA2`` unchanged is never
  exercised. A sample-reset test accepts an OKAY after which the register
  reads its reset value, which the ports can't tell from nothing done.
