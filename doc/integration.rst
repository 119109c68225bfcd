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
then served. From release 1.7 ``ahb_hresp`` is low over the same span, from
the fall of ``rst_fabric_n``, so an ERROR is never cut short by the reset.
From release 1.6 any other transfer that the fabric reset
meets is dropped and has done nothing, except a bridged access that the
sample side had already taken, which completes there (Rishi-CDEQ ports
and registers, section 4). ``rst_fabric_n`` should also reset the AHB
master and the interconnect, as the AHB-Lite reset does, because a master
that it does not reset can see OKAY for a dropped transfer.

Samples are taken from the cycle after the sample domain leaves reset. An
AHB access that needs the sample domain gets ERROR while that domain is
in reset, and ``BRIDGE.SAMPLE_RESET`` shows it. From release 1.6 the
bridge holds the reset until the fabric side has seen it, so SAMPLE_RESET
reads 1 for at least three ``clk_fabric`` cycles after a sample reset of
any length, and a bridged access that the reset meets ends with ERROR and
has done nothing unless it was performed before the reset acted. The tap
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

From release 1.4 a refused ``REFILL`` or ``TAP_SELECT`` also sets
``IRQ_STATUS.CMD_REFUSED`` (bit 2), which ``IRQ_ENABLE`` bit 2 turns into
``irq``. Firmware that posts commands from an interrupt handler, or
through a bridge that drops ERROR, reads the bit, writes a one to clear
it and posts the command again. The bit is set before the ERROR response
of the refused write, so the response and any later read agree. Reserved
bits must now be written as zero. A release 1.3 driver that writes all
ones to ``IRQ_ENABLE`` and clears only bits [1:0] sees ``irq`` stay high
after the first refused command and its handler entered again without
end; with zero in the reserved bits it sees the ``irq`` of release 1.3.

From release 1.5 a command is no longer refused for the partitions'
status in the cycles after a sample reset. From release 1.6 a bridged
access that gets ERROR because of a sample reset of any length has done
nothing, and one that gets OKAY was done, so firmware can post a command
again after any ERROR without running it twice. A transfer presented
right after the release of ``rst_fabric_n`` is served, also where the
interconnect returns HREADY high to the master while no slave holds a
data phase, and one that the fabric reset met earlier has done nothing
unless the sample side had already taken it.

6 Physical hand-off
===================

The partition ``cdeq_stream`` is hardened once and placed four times in
R0. Its views are a LEF abstract with supply pins on M6, a Liberty view
for each corner written from constraints without a driving cell, and its
netlist. The top routes over the partitions on M7 only, and M8 and M9
carry power only. Of the static IR budget of 2.4% at the workload's power,
1.8% belongs to the top and 0.6% to the partition.

The hand-off set of release 1.7 is written by ``make handoff`` into
``build/handoff/cdeq_stream_eco3`` and ``build/handoff/rishi_cdeq_eco7``,
as listed in the following table. The partition is that of release 1.3
with its spare cells (section 14), and the top is release 1.6's after
the functional ECO 7 (section 19). Both keep their module names. No
port, pin or outline moved, so the LEF abstracts equal those of release
1.3. ``make handoff`` fails unless the views' wires are
sign-off's, and it fails after writing the set when the partition's
views read any pin more than 0.5 ps above flat timing (section 7).

===================== ===========================================================
File                  Contents
===================== ===========================================================
``NAME.odb``          routed database; the router of tools/README.rst reads it
``NAME.def``          routed layout in DEF, for other tools
``NAME.gds``          layout, the partition merged into the top's
``NAME.lef``          abstract; the partition's supply pins in segments of one
                      M5 strap pitch
``NAME_ss.lib``,      timing view of each corner, with propagated clocks on
``_ff.lib``,          sign-off's wires; the partition's in the functional mode,
``_tt.lib``           which sign-off of the top reads
``NAME.MODE_ss.lib``  the partition's timing view of each mode (func, shift,
and so on             capture) and corner (section 7)
``NAME.v``            final netlist, without taps and fill
``NAME_ss.spef``,     wires of each corner as sign-off extracted them
``_ff.spef``,
``_tt.spef``
``sdc/``              standalone constraints of each mode and corner,
                      ``NAME.MODE.CORNER.sdc``
``NAME.scan``         scan chain description; unused spare flops listed apart
``NAME.spares``       spare list: group, kind, cell, flavor, place, whether
                      it is used (release 1.4) and connected pins of each
                      spare (section 14)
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
if a library of another corner is loaded. From release 1.2 on, the
session reads sign-off's wires of that corner, which the hand-off's SPEF
holds line for line (``make handoff`` compares them), and the functional
constraints without their derates, with every clock propagated, so the
view holds the block's own clock tree and wires. What the views assume at the ports is listed in the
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
derate              on check arcs, the partition's own 5%; on      5% early and late on every delay arc of the
                    delay arcs none                                block, as on every other cell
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

Up to release 1.1 the views carried the derate in their arcs, and a level
above that derates every cell applied it a second time to the block's
clock-to-output arcs (9.3 ps on ``u_stream3/scan_out[4]`` at FF, run
r18b). The views of release 1.2 carried none, and the top's derate
reaches no check arc, so a path into the partition's flops read about 19
ps optimistic at SS. The partition's views of release 1.3 are written for
every mode (func, shift and capture) and corner. Their setup and hold
arcs are measured on the timer's own path ends into the partition, the
worst over all endpoints, under the mode's derates and without clock
uncertainty, and their delay arcs carry no derate, so the top derates
each once. The setup arcs also carry a guard of 2.0 ps at SS and TT and
1.5 ps at FF, and the early clock-to-output arcs as much less, since a
timer of the views loads the top's clock driver with the partition's
clock pin as one lump and reads the partition's clock up to 1.35 ps late.
The SRAMs' own 10% inside the partition is in the check arcs that reach a
bank SRAM, but not in the delay arcs that leave one. The functional views
stand at the usual file names and are the ones that sign-off of the top
reads; time the shift and capture modes on their own views, since only
the capture view has an arc at ``scan_en``.

Against flat timing of both netlists at every partition pin (``make
eco3-view-check``, run r29), the views of release 1.3 read no pin more
than 0.3 ps optimistic in func and capture at SS and FF. In shift the
check reads scan ports of partitions 1 to 3 up to 3.2 ps optimistic, on
its own reference pin (section 11), and ``tap_load`` hold 7.6 ps
pessimistic at SS. The check now counts the scan ports' budgets from the
partition's clk pin (run r31). The ``tap_load`` figure came from the
view session's timer, which shortened the early delay of an AO32 whose
two inputs share a net by 6 ps, where sign-off's timer takes each input
alone. From release 1.4 the views are written with that setting off, and
on the layouts of run r32 the check reads at most +0.3 ps optimism and
-4.2 ps pessimism in every mode and corner.

The early times of an arc stand in a second timing group with an
``sdf_cond`` of ``1'b1``, as the file's header says. The top's views are
written in functional mode, in which the top's scan ports are timed against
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
in the following table, by corner, measured again for release 1.2 on the
swapped partition and top (run r26), each on sign-off's wires. It is the
insertion delay that the level above balances against, and the point
from which every port budget counts. At the top the partitions'
registers are not counted, since the top sees them through their views.
The swap keeps every clock-tree cell, so the arrivals moved by less than
1 ps against release 1.0 (partition 216.5, 158.5 and 126.2 ps at sign-off
of run r22; top ``clk_sample`` 425.2, 320.3 and 260.6 ps).

=========== ============ ======= ======== ======== ========
Level       Clock pin    Mode    SS (ps)  TT (ps)  FF (ps)
=========== ============ ======= ======== ======== ========
cdeq_stream ``clk``      all     216.2    158.3    126.0
rishi_cdeq  clk_sample   func    425.2    320.4    260.7
rishi_cdeq  clk_fabric   func    417.7    311.2    250.9
rishi_cdeq  test_clk     shift   431.9    325.1    264.4
=========== ============ ======= ======== ======== ========

The ``test_clk`` row gives the arrival of ``clk_shift0``, the phase on
which the top's own registers shift, at those registers. The spread of the clock arrival at
the registers and the arrival at the partitions' ``clk`` pins are listed
in the following table, from the clock report of the same layouts
(``make -f tools/orfs.mk DESIGN_CONFIG=flow/LEVEL/config.mk clock-report``
with LEVEL ``cdeq_stream_eco2`` and ``rishi_cdeq_eco2``).
The top's earliest registers are the capture pulse generators, the
controllers and the synchronizers that stand on branches of their own at
the clock pins; the port registers lie within 5% of the period of the
mean, which sign-off checks.

=========== ============ ==================================== ==================================== ====================================
Level       Clock        SS: min, max (ps)                    TT: min, max (ps)                    FF: min, max (ps)
=========== ============ ==================================== ==================================== ====================================
cdeq_stream ``clk``      209.4, 232.8                         152.4, 169.6                         120.3, 134.6
rishi_cdeq  clk_sample   110.5, 468.1                         81.6, 351.7                          65.4, 285.4
rishi_cdeq  clk_fabric   81.8, 441.9                          60.4, 329.5                          48.5, 265.9
rishi_cdeq  clk_shift0   418.8, 472.0                         314.6, 354.6                         255.2, 287.8
rishi_cdeq  ``u_stream*  232.1 to 255.6                       174.4 to 190.5                       141.6 to 154.1
            /clk``
=========== ============ ==================================== ==================================== ====================================

The last row gives the arrival of ``clk_sample`` at the four partitions'
clock pins, at which each partition's own insertion (first row) begins.
Release 1.0 gave 233.3 to 256.6 ps there at SS on the views of that
release; the views of release 1.2 give the partition's clock pin 7.90 fF
at SS instead of 8.39 fF, which moves the top's tree by up to 1.2 ps.

9 Power, bumps and IR
=====================

The power of each level on the workload at the typical corner is listed
in the following table, from the sign-off of the ECO 3 levels of release
1.3 (run r29). The top's figure holds the four partitions at their own
run's figure and each library SRAM at its 4 mW floor. Release 1.2 read
28.22 and 126.80 mW; the spares add their leakage and the tie wires'
load, 0.001 and 0.004 mW.

=========== ========== =====================================================
Level       Power      Parts
=========== ========== =====================================================
cdeq_stream 28.22 mW   cells, and two bank SRAMs at 3.09 mW each
rishi_cdeq  126.80 mW  four partitions (112.90 mW), two library SRAMs
                       (8.02 mW), top cells (5.89 mW)
=========== ========== =====================================================

At 0.70 V the block draws about 181 mA from each rail. The sign-off solve
of the top feeds each rail at the M9 straps within 20 um of each bump,
and it feeds every M9 node inside a 1.6 um box around each feed point, so
the fed area of a bump reaches 0.8 um past its 20 um square. The current
of a bump is the sum of the segment currents that enter its fed nodes.
On release 1.3 (run r29) the 13 VDD bumps carry 181.15 mA, 3.5 to 21.5
mA a bump (mean 13.9 mA), and the 12 VSS bumps also carry 181.15 mA, 5.5
to 21.3 mA a bump (mean 15.1 mA). Both totals agree with the rail current
from the solve's power to within 0.2%, and the check fails when either
rail is more than 1% off. Release 1.2 first gave 172.9 mA on VDD and
123.7 mA on VSS, because only the nodes inside the 20 um square were
counted; the inner via rows of the VSS straps on M8, 10.5 um from the
centre of a bump, lie beyond that square and took 59.3 mA of VSS current
(8.7 mA of VDD). Counted in full, release 1.2 gives 181.1 mA on each
rail. The figures come from ``python3 tests/bump_currents.py --config
signoff/rishi_cdeq_eco3.toml`` on the solve's reports.

The static IR limit of 3% per rail at 1.25 times the workload's power is
shared between the levels, since their drops add: 1.8% for the top, from
the bumps to the partitions' pins and the top's cells, and 0.6% for the
partition, from its pins to its cells, at the workload's power (2.25% and
0.75% at 1.25 times it). Run r26 measured 0.27% VDD and 0.32% VSS at the
top and 0.18% on each rail in the partition. In shift, at 1.25 times
shift power, it measured 0.58% on each rail at the top and 0.15% VDD and
0.14% VSS in the partition.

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
handoff-sdc-check``, runs r24 and r27). The files keep the specification's drivers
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
- The partition's delay arcs carry no derate, and the top derates them
  by its own 5%. A delay arc that leaves a bank SRAM carries only the
  top's 5%, where the partition's sign-off takes 10% on the SRAM.
- The routed databases of the hand-off are written by the router named in
  tools/README.rst and can be read by it alone; the DEF beside each is for
  other tools.
- Hold margins at FF are 7.3 ps at the top and 6.3 ps in the partition
  (release 1.3).
- The partition's views of release 1.3 failed the hand-off's view gate
  in shift: against flat timing the scan ports of partitions 1 to 3 read
  up to 3.2 ps optimistic on setup. The check's flat reference was the
  leaf pin 3.3 to 3.7 ps behind each partition's clock pin, on which the
  shift budgets count; with that reference moved back to the pin, the
  gate passes on the same layouts with at most +0.3 ps (run r31). ``tap_load`` hold reads 7.6 ps
  pessimistic at SS. Time the shift-mode scan ports flat on the hand-off
  netlists and SPEF where their margin matters; the shift setup margin
  there is about 209 ps.
- The top's sign-off reads the functional views in every mode, since one
  Liberty view a corner is given for a hardened block; the capture and
  shift views are for the integrator's own timing of those modes.
- Spares are unused: each spare flop's clock, data, scan input and scan
  enable are tied low, so the timer lists its clock pin as unclocked
  until a change uses it.
- The shift-mode scan budgets of partitions 1 to 3 count from the
  partition's clock pin (section 10), so the top pads hold on those scan
  inputs, on paths that the functional mode also times.
- One top mutant survives, the shadow-set clock gate's test enable
  inverted, which no port shows.
- The top's constraints bound ``scan_en`` by 5.0 ns from its port to
  every scan-enable pin. The partitions' 2.5 ns share inside is not a
  constraint of the top, since a timer of the views takes the
  partitions' ``scan_en`` pins as no endpoint; the layout repairs the
  top's ``scan_en`` tree to 2.5 ns at those pins
  (``constraints/rishi_cdeq.capture.layout.sdc``), and ``make
  scan-en-share`` measures the arrival at each pin against it.
- The leakage swap of release 1.2 slowed the ``test_mode`` buffer chain
  of the top, so shift setup at SS fell from 113.0 to 45.0 ps at the top,
  still above the top's worst setup of release 1.1 (39.8 ps).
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

13 Changes in release 1.2
=========================

Release 1.2 is release 1.1 after ECO 2, a leakage swap on the routed
partition and top (run r26). Each cell may take another threshold-voltage
flavor of its footprint, which has the same size and pins; no cell,
pin or wire moved, and none was added or removed. The changes that an
integrator sees are listed in the following table.

==================== ===========================================================
Item                 Change
==================== ===========================================================
ports, pins, LEF     none: ports, pins, pin order, outline and abstracts are
                     those of release 1.1, as the frozen checks of both
                     levels show
netlist, DEF, GDS    cell masters only: 7,085 cells of the partition
                     and 2,043 of the top changed flavor; placement and
                     wiring are unchanged
wires                the SPEF of each corner equals that of release 1.1 line
                     for line, but for the date and the cell named at each
                     driver
timing views         written on sign-off's wires, without derates (section 7);
                     the top derates the partition's arcs once, which leaves
                     setup into the partition's flops about 19 ps optimistic
                     at SS (section 11)
timing               partition setup +22.3 ps at SS and hold
                     +6.8 ps at FF; top +45.0 ps and
                     +7.3 ps; flat across the levels +22.3 ps
                     and +7.3 ps
leakage and power    leakage at TT 0.285 mW in the partition (0.302 mW before)
                     and 0.269 mW at the top (0.282 mW); power on the
                     workload 28.22 and 126.80 mW (28.70 and 128.74 mW)
constraints          the top's capture constraints no longer bound
                     ``scan_en`` at the partitions' pins (section 11); the
                     standalone SDC files pass their check in every mode and
                     corner
scan                 unchanged chains; the scan chain descriptions equal
                     those of release 1.1 byte for byte
clocks and bumps     measured again (sections 8 and 9)
==================== ===========================================================

14 Spare cells and metal-only changes
=====================================

Release 1.3 holds 26 groups of spare cells in the partition (338 cells)
and 21 at the top (273 cells), placed in free sites of the routed
layouts of release 1.2 (Rishi-CDEQ chromatic dispersion equalizer,
section 14). Every placed logic cell lies within 25 um (partition) or 50
um (top), Manhattan, of every cell of some group. Each group holds two
scan flops (SDFHx1, the chains' own flop), an inverter, a buffer, NAND2,
NOR2, AO21, OA21, XOR2 and MAJ gates, two tie-low cells that tie every
input of the group, and a tie-high cell without a load. Partition groups
are LVT; top groups are LVT except two RVT groups beside the register
file. The hand-off's spare list (``NAME.spares``) gives each spare's
group, kind, cell, flavor, place and connected pins.

A change of function that the spares can carry is made in the metal and
via layers alone, as follows.

1. Take the spares of the group nearest the change. An input leaves its
   tie net and joins the design net that it needs; a spare's output joins
   the loads that it drives. A tie-low or the tie-high cell gives a
   constant. The tie nets keep their other loads.
2. A spare flop that is used takes the clock-tree leaf net of the
   registers beside it, and its SE pin takes the ``scan_en`` net of those
   registers. It is spliced into the chain of one of them: that
   register's QN net moves from the next cell's SI to the spare's SI, and
   the spare's QN drives the next SI. The chain grows by one flop and
   inverts once more. Chains of 379 to 389 flops stay within 10% of each
   other's length while the longest gains no more than 27 flops.
3. Only nets whose pins changed are routed again, on M1 to M6 in the
   partition and M1 to M7 at the top; no cell moves and no base layer
   changes. The frozen check with ``base_layers`` holds the base layers
   to the released layout.
4. Sign off the changed level again (timing in every mode and corner,
   DRC, LVS, equivalence with the changed RTL), write its scan chain
   description and run the scan shift simulation, and, for the partition,
   write its views again and time the top on them.

Run r29 made such a change on a scratch copy of the top (``make
eco3-trial``): a spare NAND2 takes the outputs of two loader flops and a
spare flop registers it, on the clock leaf and scan enable of the nearest
loader flop, spliced into that flop's chain behind it. The frozen check
found the base layers unchanged, setup and hold met in every mode at SS
and FF, and the scan shift simulation passed through the longer chain.

15 Changes in release 1.3
=========================

Release 1.3 is release 1.2 after ECO 3 (run r29): spare cells in free
sites of the routed partition and top, and partition views whose check
arcs carry the partition's own derate. The changes that an integrator
sees are listed in the following table.

==================== ===========================================================
Item                 Change
==================== ===========================================================
ports, pins, LEF     none: ports, pins, pin order, outline and abstracts are
                     those of release 1.2, as the frozen checks of both
                     levels show
netlist, DEF, GDS    338 spare and tie cells in the partition and 273 at the
                     top in place of filler cells; no other cell moved or
                     changed, and no existing wire changed (the frozen
                     checks count 0 existing nets routed again)
wires                the SPEF files add the tie nets
spare list           new, ``NAME.spares`` (section 14)
scan                 unchanged chains; the scan chain descriptions list the
                     unused spare flops apart
timing views         a view of each mode and corner; check arcs measured on
                     the timer's path ends under the partition's derate, with
                     a guard for the clock pin's lumped load (section 7)
timing               partition setup +22.3 ps at SS and hold +6.3 ps at FF;
                     top +35.3 ps and +7.3 ps (release 1.2's top on views of
                     the new method: +35.2 ps and +7.3 ps); flat across the
                     levels +22.3 ps and +7.3 ps
leakage and power    leakage at TT 0.2854 mW in the partition and 0.2697 mW
                     at the top; power on the workload 28.224 and 126.804 mW
bumps                VSS bump currents measured in full (section 9)
==================== ===========================================================

16 Changes in release 1.4
=========================

Release 1.4 is release 1.3 after functional ECO 4 (run r33): the flag
``IRQ_STATUS.CMD_REFUSED`` and its enable, made on the top's spare cells
in metal and vias alone. The partition is that of release 1.3. The
changes that an integrator sees are listed in the following table.

==================== ===========================================================
Item                 Change
==================== ===========================================================
registers            ``IRQ_STATUS`` [2] CMD_REFUSED (write one to clear) and
                     ``IRQ_ENABLE`` [2]; reserved bits must be written as zero
                     (section 5 and Rishi-CDEQ ports and registers, section 3)
ports, pins, LEF     none: ports, pins, pin order, outline and abstracts are
                     those of release 1.3, as the frozen check shows
netlist, DEF, GDS    21 spare gates and two spare flops of the top's groups
                     g00, g05, g08 and g18 now carry logic, and the tie-high
                     cells of g00 and g18 a load; no cell moved, changed or
                     was added, and the base layers are those of release 1.3
wires                54 nets of the change list routed again, with 32
                     neighbours in the metal layers; clock nets other than
                     the loader's leaf keep their wires
spare list           a column marks the 23 used spares; 250 spare and tie
                     cells remain at the top, all 338 in the partition
scan                 two top chains one flop longer (each used flop follows
                     a flop of the loader on the same leaf)
timing views         the partition's views are written with the router's timer
                     taking each gate input alone, as sign-off's timer does;
                     ``tap_load`` hold arcs fall by up to 6.35 ps, other arcs by
                     at most 0.5 ps (section 7)
timing               top setup +35.1 ps at SS and hold +7.3 ps at FF, within
                     0.3 ps of release 1.3 in every mode and corner
==================== ===========================================================

17 Changes in release 1.5
=========================

Release 1.5 is release 1.4 after functional ECO 5 (run r35): the domain
bridge's decision on a sample reset, the AHB slave's held transfer after
a fabric reset and the end of a one-pass sweep. The partition is that of
release 1.3. The changes that an integrator sees are listed in the
following table.

==================== ===========================================================
Item                 Change
==================== ===========================================================
AHB responses        a bridged access that meets a sample reset ends with ERROR
                     and has done nothing, or with OKAY and was done; a
                     transfer presented after the release of ``rst_fabric_n``
                     is served with wait states (section 5 and Rishi-CDEQ ports
                     and registers, sections 4 to 6)
registers            none added; SWEEP_DONE is set when a one-pass sweep's last
                     dwell ends, also while a stream that the last load left
                     out is busy
ports, pins, LEF     none: ports, pins, pin order and outline are those of
                     release 1.4, as the frozen check shows
netlist, DEF, GDS    638 cells added (five registers, the copied cones, tap
                     buffers and repair cells) and 248 gates of the replaced
                     cones removed; every other cell keeps its place and master
wires                2,599 nets routed again, in the west column and the
                     south strip
spare list           unchanged from release 1.4: the 23 spares of ECO 4 stay
                     used, and the patch uses none
scan                 five new flops, each spliced behind a flop of its own
                     clock-tree leaf
timing               top setup +11.8 ps at SS and hold +7.3 ps at FF; flat
                     setup +13.1 ps and hold +7.3 ps
==================== ===========================================================

18 Changes in release 1.6
=========================

Release 1.6 is release 1.5 after functional ECO 6: the AHB slave's rule
for transfers around a fabric reset and the domain bridge's held notice
of a sample reset. The partition is that of release 1.3. The changes that
an integrator sees are listed in the following table.

==================== ===========================================================
Item                 Change
==================== ===========================================================
ports                none: the block's ports, their order and their budgets
                     are those of release 1.5
registers            none added; ``BRIDGE.SAMPLE_RESET`` reads the sample
                     side's reset notice, which is held until the fabric side
                     has seen it, so it reads 1 for at least three
                     ``clk_fabric`` cycles after a sample reset of any length
                     (section 4 and Rishi-CDEQ ports and registers, section 5)
sample reset         no request is performed until the fabric side has
                     acknowledged the notice, so a bridged access that a short
                     sample reset meets before its request is raised ends with
                     ERROR and has done nothing, where release 1.5 could
                     answer it OKAY and perform it on the register values that
                     the reset left
fabric reset         a transfer whose address phase completes after the
                     release of ``rst_fabric_n`` is served after the logic
                     leaves reset, also where the interconnect completes it
                     while the slave still serves an earlier transfer; a
                     transfer that the reset meets earlier is dropped unless
                     the sample side had already taken it, and no write is
                     done with write data taken after the fall (Rishi-CDEQ
                     ports and registers, section 4)
ports, pins, LEF     none: ports, pins, pin order and outline are those of
                     release 1.5, as the frozen check shows
netlist, DEF, GDS    173 cells added (eight registers, the copied cones, tap
                     buffers and repair cells) and 66 gates of the replaced
                     cones removed; every other cell keeps its place and master
wires                765 nets routed again, along the south strip and in the
                     west column
spare list           unchanged from release 1.5
scan                 eight new flops, each spliced behind a flop of its own
                     clock-tree leaf; chains of 379 to 396 flops
timing               top setup +8.6 ps at SS and hold +7.3 ps at FF; flat
                     setup +16.1 ps and hold +8.2 ps (run r36)
==================== ===========================================================

19 Changes in release 1.7
=========================

Release 1.7 is release 1.6 after functional ECO 7: ``ahb_hresp`` is held
low from the fall of ``rst_fabric_n`` until the fabric logic leaves
reset. The partition is that of release 1.3. The changes that an
integrator sees are listed in the following table.

==================== ===========================================================
Item                 Change
==================== ===========================================================
ports                none: the block's ports, their order and their budgets
                     are those of release 1.6
registers            none
fabric reset         ``ahb_hresp`` is held low around a fabric reset (section
                     4), where release 1.6 could show the first cycle of an
                     ERROR that the domain reset then cut off
ports, pins, LEF     none: ports, pins, pin order and outline are those of
                     release 1.6, as the frozen check shows
netlist, DEF, GDS    7 cells added (three inverters and an AND gate before the
                     port's output buffer, and three tap buffers) and 2 gates
                     of the replaced path removed; every other cell keeps its
                     place and master
wires                12 nets routed again, at the south edge beside the AHB
                     slave
spare list           unchanged from release 1.6
scan                 unchanged: chains of 379 to 396 flops
timing               top setup +8.6 ps at SS and hold +7.3 ps at FF, as in
                     release 1.6; flat setup +18.0 ps and hold +8.2 ps (run
                     r37)
==================== ===========================================================
