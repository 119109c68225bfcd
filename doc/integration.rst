=====================================
Rishi-CDEQ integration notes
=====================================

1 Placement in the DSP
======================

Each block equalizes two subcarriers in both polarizations. Streams 0 and
1 are the two polarizations of the first subcarrier and use library SRAM
0, streams 2 and 3 those of the second and use SRAM 1. Samples enter on
the west edge, where the front end abuts, and leave on the east edge
toward the MIMO equalizer across a channel. AHB-Lite, test, scan, clock
and reset pins are on the south edge.

2 Clocks
========

The clocks that the block expects are listed in the following table.

================ ============ ===================================================
Clock            Frequency    Note
================ ============ ===================================================
``clk_sample``   1.1 GHz      every stream takes a word in every cycle
``clk_fabric``   400 MHz      asynchronous to ``clk_sample``
``test_clk``     1 GHz        shift only; each partition shifts at 250 MHz
================ ============ ===================================================

The test clock runs at 1 GHz and not at the 250 MHz that the shift rate
suggests. Partition k shifts on the ``test_clk`` pulse of counter state k,
so the four partitions shift one nanosecond apart at 250 MHz each, and the
top shifts with partition 0. Four phases 1 ns apart cannot be made from a
250 MHz clock with flip-flops.

3 Test sequence
===============

A scan test runs as follows.

1. Raise ``test_mode`` and ``scan_en`` with ``test_clk`` stopped low, and
   start ``test_clk``. The phase counter is released through a two-stage
   synchronizer on ``test_clk``, and ``scan_phase`` shows its state.
2. Shift. ``scan_phase`` is high in the ``test_clk`` cycle in which phase 0
   pulses. Drive and strobe the scan ports of partition k against the
   rising ``test_clk`` edge k cycles after that cycle, and those of the top
   (``scan_in[69:64]``, ``scan_out[69:64]``) against phase 0.
3. Stop ``test_clk`` low, then drop ``scan_en``. Every clock root gives
   exactly two functional pulses, launch and capture: the sample roots
   12 ``clk_sample`` cycles after the fall, the fabric root 12
   ``clk_fabric`` cycles after it. Keep ``scan_en`` low for at least 13
   ``clk_fabric`` cycles.
4. Raise ``scan_en`` and restart ``test_clk`` no earlier than 5.0 ns later.
5. To leave test mode, stop ``test_clk`` low and drop ``scan_en`` before
   ``test_mode``, so that no functional clock edge reaches a scan flop
   while its scan enable is high. A fall of ``test_mode`` during a capture
   wait abandons that capture.

4 Resets
========

``rst_sample_n`` and ``rst_fabric_n`` can be asserted at any time, alone
or together. Each domain leaves reset at the fourth rising edge of its
clock after its port is released. ``ahb_hreadyout`` is high while
``rst_fabric_n`` is low and low from the release until the fabric logic
leaves reset, so a transfer presented right after the release is held and
then served. Samples are taken from the cycle after the sample domain
leaves reset. An AHB access that needs the sample domain gets ERROR while
that domain is in reset, and ``BRIDGE.SAMPLE_RESET`` shows it. The tap
library keeps its contents through every reset, but the partition banks
count as empty after a sample reset, so software must start a refill.

5 Software
==========

A typical bring-up writes the tap sets of each setting into the library
(``LIB_DATA0`` to ``LIB_DATA3``, ``LIB_ADDR``, ``LIB_CMD`` = 1), starts a
refill (``REFILL``), waits for ``IRQ_STATUS.REFILL_DONE``, and then either
loads one set with ``TAP_SELECT`` or runs the sweep (``SWEEP_CFG``,
``CTRL.SWEEP_ENABLE``). A new set takes effect at the next start of frame
of each stream.

From release 1.1 the sweep can leave streams out. ``SWEEP_CFG.SKIP``
(bits 27 to 24, reset 0) marks the streams that the sweep neither loads
nor waits for, and the dwell counts the frames of the lowest-numbered
stream left in. Software written for release 1.0 writes zero there and
sees the sweep of release 1.0. A link that runs on fewer subcarriers sets
the bits of its idle streams before it enables the sweep. A refill now
ends once every partition that is not waiting for a swap has taken the
new role, and a ``REFILL`` written while any partition still holds the
other role gets ERROR, so software retries it after the next
``IRQ_STATUS.REFILL_DONE`` or once the stopped stream runs again. The
register map, the AHB responses and the meeting of requests are given in
Rishi-CDEQ ports and registers, sections 3, 4 and 6.

6 Physical hand-off
===================

The partition ``cdeq_stream`` is hardened once and placed four times in
R0. Its views are a LEF abstract with supply pins on M6, a Liberty view
for each corner written from constraints without a driving cell, and its
netlist. The top routes over the partitions on M7 only, and M8 and M9
carry power only. Of the static IR budget of 2.4% at the workload's power,
1.8% belongs to the top and 0.6% to the partition.

The hand-off set of release 1.1 is written by ``make handoff`` into
``build/handoff/cdeq_stream`` and ``build/handoff/rishi_cdeq_eco1``, as
listed in the following table. The partition is that of release 1.0, with
the same final DEF byte for byte. The top is the top of release 1.0 after
functional ECO 1 (section 12) and keeps the module name ``rishi_cdeq``. The
set was built by the release run r24, a clean ``make signoff`` with the
release bars.

===================== ===========================================================
File                  Contents
===================== ===========================================================
``NAME.odb``          routed database; the router of tools/README.rst reads it
``NAME.def``          routed layout in DEF, for other tools
``NAME.gds``          layout, the partition merged into the top's
``NAME.lef``          abstract; the partition's supply pins in segments of one
                      M5 strap pitch
``NAME_ss.lib``,      timing view of each corner, with propagated clocks on
``_ff.lib``,          extracted wires
``_tt.lib``
``NAME.v``            final netlist, without taps and fill
``NAME_ss.spef``,     wires of each corner as sign-off extracted them
``_ff.spef``,
``_tt.spef``
``sdc/``              standalone constraints of each mode and corner,
                      ``NAME.MODE.CORNER.sdc``
``NAME.scan``         scan chain description
===================== ===========================================================

The scan chain description is traced from the final DEF. For each chain
it gives the scan input and output, the shift clock (``clk`` at the
partition; ``clk_shift0`` to ``clk_shift3`` at the top), the length, and
whether a bit leaves inverted, the count of its runs of flops on one
clock-tree leaf against the count of its leaves (each leaf is left once),
followed by the cells in shift order with
the polarity of load and unload at each and its capture clock. Every scan
flop is an SDFH with only QN, so each cell inverts. The file's header
explains its columns.

7 Timing views
==============

Each Liberty view is written from the level's final routed database in a
session of its own, with the libraries of its corner only. At the top this
includes the partition's view of the same corner, and the session stops
if a library of another corner is loaded. The session reads the wires
extracted at that corner (the SPEF of the hand-off) and the functional
constraints with every clock propagated, so the view holds the block's own
clock tree and wires. What the views assume at the ports is listed in the
following table.

=================== ============================================== ==============================================
Item                In the view                                    Left to the level above
=================== ============================================== ==============================================
input driver        none; setup and hold at an input are tables    its own driver and wire, through the slew
                    over the clock slew and the data slew at the   and arrival at the pin
                    pin
output load         none; clock-to-output is a table over the      the load it connects
                    clock slew and the output load
clocks              propagated from the clock port, so every arc   its own tree up to the clock port
                    holds the block's insertion delay; minimum
                    and maximum clock tree paths are given
wires               extracted at the view's corner                 its own wires outside the outline
derate              5% early and late on cells and nets, 10% on    no further derate of the block's arcs
                    the SRAMs, as in the mode constraints
port budgets        not in the arcs                                its own budgets and clock arrival at the
                                                                   clock port
=================== ============================================== ==============================================

The mode constraints give each port budget from the mean clock arrival at
the block's own registers, with the register nearest the mean as the
reference pin, and sign-off holds the block to those budgets. The view's
arcs count from the clock port instead, so the level above times a port
path from its own clock arrival and the block's insertion delay, not from
the budget. On the databases of run r18b, the fast views of both levels came
out identical byte for byte when written again with the specification's
drivers, and the top's also with other loads and port budgets. Only the
derate changed them.

Because the derate is already in the arcs, a level above that derates
every cell applies it a second time to the block's clock-to-output arcs,
which is pessimistic for setup and hold. The top's constraints do this to
the partition (9.3 ps on ``u_stream3/scan_out[4]`` at FF, run r18b).

The early times of an arc stand in a second timing group with an
``sdf_cond`` of ``1'b1``, as the file's header says. The views are written
in functional mode, in which the top's scan ports are timed against
``clk_sample`` and the shift gates' clock arcs are cut. The top's view
therefore has no arc from ``test_clk`` to a scan port, and in shift the
scan ports keep the budgets of Rishi-CDEQ chromatic dispersion equalizer,
section 13.4.

The session's log gives the worst setup and hold inside the block twice:
with ideal ports, as the arcs hold them, and with the drivers of the mode
constraints, as sign-off reads them. The top's fast and typical views of
run r18b were written on the partition's slow view. They give the scan
inputs up to 44 ps more hold and the scan outputs up to 155 ps more
clock-to-output than the partition's fast view does. Since commit
4a3cd9d each view session reads the partition's view of its own corner,
and the views of run r22 are written so.

8 Clocks at the block pins
==========================

The mean clock arrival at the registers behind each clock pin is listed
in the following table, by corner, from the sign-off of the release run
r22 (commit b617aed), whose final DEF of each level is that of run r21
byte for byte. It is the insertion delay that the level above balances
against, and the point from which every port budget counts. At the top
the partitions' registers are not counted, since the top sees them
through their views.

=========== ============ ======= ======== ======== ========
Level       Clock pin    Mode    SS (ps)  TT (ps)  FF (ps)
=========== ============ ======= ======== ======== ========
cdeq_stream ``clk``      all     216.5    158.5    126.2
rishi_cdeq  clk_sample   func    425.2    320.3    260.6
rishi_cdeq  clk_fabric   func    417.8    311.3    251.0
rishi_cdeq  test_clk     shift   431.8    325.1    264.4
=========== ============ ======= ======== ======== ========

The ``test_clk`` row gives the arrival of ``clk_shift0``, the phase on
which the top's own registers shift, at those registers. The spread of the clock arrival at
the registers and the arrival at the partitions' ``clk`` pins are listed
in the following table, from the clock report of the same layouts
(``make -f tools/orfs.mk DESIGN_CONFIG=flow/LEVEL/config.mk clock-report``).
The top's earliest registers are the capture pulse generators, the
controllers and the synchronizers that stand on branches of their own at
the clock pins; the port registers lie within 5% of the period of the
mean, which sign-off checks.

=========== ============ ==================================== ==================================== ====================================
Level       Clock        SS: min, max (ps)                    TT: min, max (ps)                    FF: min, max (ps)
=========== ============ ==================================== ==================================== ====================================
cdeq_stream ``clk``      211.3, 235.6                         153.4, 171.1                         121.0, 135.4
rishi_cdeq  clk_sample   111.2, 463.5                         82.0, 347.5                          65.7, 281.3
rishi_cdeq  clk_fabric   82.1, 443.7                          60.6, 330.7                          48.6, 266.7
rishi_cdeq  clk_shift0   418.4, 467.6                         314.0, 350.5                         254.5, 283.8
rishi_cdeq  ``u_stream*  233.3 to 256.6                       175.0 to 191.2                       142.0 to 154.5
            /clk``
=========== ============ ==================================== ==================================== ====================================

The last row gives the arrival of ``clk_sample`` at the four partitions'
clock pins, at which each partition's own insertion (first row) begins.

9 Power, bumps and IR
=====================

The power of each level on the workload at the typical corner is listed
in the following table, from the sign-off of run r22. The top's figure
holds the four partitions at their own run's figure and each library
SRAM at its 4 mW floor.

=========== ========== =====================================================
Level       Power      Parts
=========== ========== =====================================================
cdeq_stream 28.70 mW   cells, and two bank SRAMs at 3.09 mW each
rishi_cdeq  128.71 mW  four partitions (114.79 mW), two library SRAMs
                       (8.02 mW), top cells (5.90 mW)
=========== ========== =====================================================

At 0.70 V the block draws about 184 mA from each rail. The sign-off solve
of the top feeds VDD and VSS at the M9 straps within 20 um of each bump.
Its segment currents leaving the 13 VDD bumps add up to 175.5 mA, 3.3 to
21.0 mA a bump (mean 13.5 mA); the largest stand over the partitions. Those leaving the 12 VSS bumps add up to only
125.6 mA, 2.6 to 19.5 mA a bump, short of the rail's current, so they are
a lower bound, and a VSS bump that took an even share would carry
15.3 mA. The figures come from ``python3 tests/bump_currents.py`` on the
solve's reports.

The static IR limit of 3% per rail at 1.25 times the workload's power is
shared between the levels, since their drops add: 1.8% for the top, from
the bumps to the partitions' pins and the top's cells, and 0.6% for the
partition, from its pins to its cells, at the workload's power (2.25% and
0.75% at 1.25 times it). Run r22 measured 0.27% VDD and 0.32% VSS at the
top and 0.18% on each rail in the partition. In shift, at 1.25 times
shift power, it measured 0.58% VDD and 0.59% VSS at the top and 0.15% on each rail in the partition.

10 Port budgets
===============

The port budgets of the constraints count from the mean clock arrival at
the level's registers of the port's clock (table in section 8), not from
the clock pin. The project's SDC states them with ``-reference_pin`` on
the register whose clock arrival lies nearest that mean, which the
sign-off SDC helper (``at_mean_arrival``, sourced by the common SDC of
each level) picks on the layout at hand. The hand-off SDC does not need
that helper. Each file in ``sdc/`` serves one mode and one corner, and
holds every budget as a number against the clock port, with the
reference register's arrival at that corner added to an input budget and
taken from an output budget. Its header lists the arrivals and the
reference pins. The sample inputs ``rx_*`` of the top, with 320 ps of
input delay against the mean arrival at the ``clk_sample`` registers, so
read 773.7 ps (320 + 453.7) in ``rishi_cdeq.func.ss.sdc``. Each file reads into a fresh timer session on the
hand-off netlist and wires with no unmatched object, and gives the
sign-off slack of its mode and corner within 1 ps (``make
handoff-sdc-check``, run r24). The files keep the specification's drivers
(``BUFx2_ASAP7_75t_R``) and loads (5 fF, 10 fF on ``eq_*``), which the
integrator replaces with its own. The views carry no budget (section 7):
the level above times a port path from its own clock arrival and the
view's arcs.

The scan ports of partitions 1 to 3 in shift are the exception. The top
cannot see those partitions' registers, so their budgets count from the
partition's ``clk`` pin, which lies ahead of its registers by the
partition's insertion (section 8).

11 Known weaknesses
===================

The weaknesses of the released design that bear on integration are the
following.

- SRAM timing and power rest on typical-only views, so every figure that
  touches an SRAM is an estimate.
- The partition's views carry the 5% derate in their arcs, and the top's
  constraints derate the partition's arcs again, which is pessimistic
  for setup and hold at the top.
- The routed databases of the hand-off are written by the router named in
  tools/README.rst and can be read by it alone; the DEF beside each is for
  other tools.
- Hold margins at FF are 6.0 ps at the top and 6.6 ps in the partition.
- The shift-mode scan budgets of partitions 1 to 3 count from the
  partition's clock pin (section 10), so the top pads hold on those scan
  inputs, on paths that the functional mode also times.
- One top mutant survives, the shadow-set clock gate's test enable
  inverted, which no port shows.
- The timing views are written on the flow's own extraction, in which
  the cut resistances keep the technology file's values. On it the
  partition reads 11.5 ps of setup at SS, against 22.2 ps on sign-off's
  wires, which the hand-off SPEF carries. The views are therefore
  pessimistic against the SPEF beside them.
- The top's capture constraints bound ``scan_en`` by 2.5 ns at the
  partitions' ``scan_en`` pins, which the timer does not take as
  endpoints, so that bound constrains nothing and the standalone capture
  files of the top give a warning for it. The 5.0 ns bound from the port
  to every scan-enable pin holds, and flat timing checks it through the
  partitions.
- Each standalone SDC holds the clock arrivals of this layout at one
  corner, so it must be written again for any other layout.

12 Changes in release 1.1
=========================

Release 1.1 is release 1.0 with functional ECO 1, the sweep skip mask,
made on the routed top (run r23). The partition is not touched, and its
hand-off is that of release 1.0 with the new SDC and SPEF files. At the
top, the changes that an integrator sees are listed in the following
table.

==================== ===========================================================
Item                 Change
==================== ===========================================================
software             ``SWEEP_CFG.SKIP`` and the refill's end and refusal
                     (section 5); zero in SKIP keeps the 1.0 sweep
ports and pins       none: ports, pins, pin order and outline are those of
                     release 1.0, as the frozen check of run r23 shows
netlist              522 cells added, 307 removed, none moved; 11 new
                     registers (``u_loader.skip``, ``u_loader.included``,
                     ``u_rx_port1`` to ``u_rx_port3`` ``frame_out``)
scan                 the 11 registers join the top's chains, which now hold
                     380, 380, 388, 383, 379 and 379 flops; a new scan chain
                     description
timing               top setup +39.8 ps at SS and hold +7.3 ps at FF at
                     sign-off, against +49.8 ps and +6.0 ps in release 1.0
power and IR         128.74 mW on the workload at TT (128.71 mW before), and
                     the same static IR, 0.27% VDD and 0.32% VSS
constraints          standalone SDC of each mode and corner (section 10)
wires                the hand-off SPEF is sign-off's extraction
==================== ===========================================================

The clock arrivals of section 8 and the bump currents of section 9 were
measured on release 1.0 and were not measured again on the ECO top, which
adds 11 registers to existing clock-tree leaves and 0.03 mW of power. The
arrivals at each corner that the standalone SDC files list are those of
the ECO top.

