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
   while its scan enable is high.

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

6 Physical hand-off
===================

The partition ``cdeq_stream`` is hardened once and placed four times in
R0. Its views are a LEF abstract with supply pins on M6, a Liberty view
for each corner written from constraints without a driving cell, and its
netlist. The top routes over the partitions on M7 only, and M8 and M9
carry power only. Of the static IR budget of 2.4% at the workload's power,
1.8% belongs to the top and 0.6% to the partition.

The views of both levels are written by ``make handoff`` into
``build/handoff/cdeq_stream`` and ``build/handoff/rishi_cdeq``, as listed
in the following table.

===================== ===========================================================
File                  Contents
===================== ===========================================================
``NAME.gds``          layout, the partition merged into the top's
``NAME.lef``          abstract; the partition's supply pins in segments of one
                      M5 strap pitch
``NAME_ss.lib``,      timing view of each corner, with propagated clocks on
``_ff.lib``,          extracted wires
``_tt.lib``
``NAME.v``            final netlist, without taps and fill
``NAME_ss.spef``,     extracted wires of each corner
``_ff.spef``,
``_tt.spef``
``sdc/``              constraints of the three modes and their common part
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
clock-to-output than the partition's fast view does, and must be written
again.
