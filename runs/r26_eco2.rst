=============================================
r26: ECO 2, leakage swap of partition and top
=============================================

ECO 2 swaps the threshold-voltage flavor of cells on the routed partition
of release 1.0 (level ``cdeq_stream_eco2``) and on the routed top of
release 1.1 with the new partition views (level ``rishi_cdeq_eco2``). No
cell moves, none is added or removed, and no wire changes. Both levels
were built from an empty build folder, and the final DEFs of the bases
were checked first (``make base-check``, ``make eco1-check``):

::

   build/cdeq_stream/final/cdeq_stream.def: OK
   build/rishi_cdeq/final/rishi_cdeq.def: OK
   build/rishi_cdeq_eco1/final/rishi_cdeq.def: OK

The runs that decided the release are the sign-off of both levels with
``--record``: the partition from the working tree at commit 249433f,
whose uncommitted test and Makefile changes landed as 0a98444 and
7981a4c, the top at commit bfe7f5d. The release run r27 gave the same
DEF of each level and passed the record comparison with these rows. Both gave
SIGNOFF PASS, and their rows stand in runs/signoff.csv from commit
455e0d8:

::

   PASS  frozen       25 of 25 items passed, 108 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS cdeq_stream_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       25 of 25 items passed, 74 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS rishi_cdeq_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

The final DEFs are ``2b2a49aa2c84ab6e0b3476b3598ab081`` (partition) and
``968038f3c57b69a55a6eac8e5e38ad6f`` (top). Release 1.1's figures below
are those of run r25 (power and leakage) and of the sign-off of the same
layouts (runs r21 to r24). The pictures mark the swapped cells by their
new flavor: a hatched placement blockage over each cell that went to
RVT, and an olive M9 obstruction over each that went to LVT (the one
RVT flop of the top that went to LVT is among them).

.. image:: r26_stream.png
   :width: 700

.. image:: r26_top.png
   :width: 500

1 The swap
==========

The stage is ``flow/common/vt_swap.tcl``, run by the stage include on
the base level's ``6_final.odb`` and sign-off's wires of that level
(``build/wires/LEVEL``, from sign-off's parasitics check), in every mode
at SS and FF with the mode constraints' 5% derate. Its header states the
rule:

- candidates are the LVT and SLVT cells with a timing view; clock-tree
  cells (an output on a clock network in any mode, a net of type CLOCK,
  or a clock gate), dont-touch cells, the registers on the clock nets of
  a port budget's reference register, macros and physical cells keep
  their flavor;
- rounds go down a list of slack thresholds (partition 400 to 27 ps, top
  400 to 45 ps), and each swaps to RVT every candidate whose worst setup
  slack over all scenes is at least the threshold;
- an end that falls under its floor gets half of the round's swaps on its
  path back, the slowest first, or where its path holds none, those on
  the loads of its nets, on the clock nets of its registers and among the
  drivers of its inputs; an SLVT cell put back from RVT tries LVT later;
- the floor of an end is release 1.1's worst slack plus 3 ps for the
  difference between the session and sign-off (partition 25.2 and
  9.6 ps, top 42.8 and 10.3 ps), or its slack before the swap where that
  was lower; slew, capacitance and fanout violations may not grow;
- the partition keeps every port's setup and hold slack, since the top
  was closed on the partition's port arcs (``VT_SWAP_KEEP_PORTS``);
- the top first raises each end that lies under the setup floor before
  the swap (``VT_SWAP_RECOVER``): cells of its worst path go one flavor
  faster, the largest stage delay first, and a step that does not raise
  the end, or that lowers a hold end, a kept port or the electrical
  counts, is undone.

The top needs the last rule because it starts under release 1.1's setup
on the new partition views: its session read 33.7 ps before any swap. The
views of release 1.2 are written on sign-off's wires without derates
(section 5), which gives the partition's clock pin 7.90 fF at SS against
8.39 fF, and moves the top's clock tree. A first swap without the rule
held the loader end ``u_loader.tap_set[20]`` at that slack while it took
two of the path's SLVT gates to RVT, and sign-off read 35.2 ps. With the
rule, one flop (``u_loader.candidate[5]``) went from RVT to LVT, the
session's worst setup rose to 42.7 ps before the leakage rounds, and the
rounds kept it.

====================== ================ ================
Swap                   partition        top
====================== ================ ================
candidates             15,252           2,478
kept: clock tree       161              134
kept: reference clock  70               108
LVT to RVT             6,027            1,601
SLVT to LVT            406              112
SLVT to RVT            652              329
RVT to LVT             0                1
unchanged LVT, SLVT    6,090, 2,077     228, 208
cells changed          7,085            2,043
time                   38 s             10 s
====================== ================ ================

2 Before and after
==================

Power by group is sign-off's figure on the workload at TT, in mW. The
top's macro group holds its two SRAMs and the four partitions at their
own run's power, so the partition's saving counts four times there.

============== =========== =========== =========== ===========
group          partition   partition   top         top
               1.1         1.2         1.1         1.2
============== =========== =========== =========== ===========
total          28.698      28.223      128.742     126.801
internal       19.942      19.549      10.370      10.345
switching      8.454       8.389       1.460       1.454
leakage        0.302       0.285       0.282       0.269
clock          2.672       2.648       2.724       2.719
sequential     11.624      11.279      3.043       3.018
combinational  8.231       8.125       0.164       0.151
macro          6.171       6.171       122.810     120.912
============== =========== =========== =========== ===========

The standard cells by flavor and kind follow, with leakage in uW at TT
(sign-off's) and at SS, 100 C (the script's own session on the kit's SS
libraries), from ``make eco2-power-slack`` (tests/power_slack.py).
Cells are in thousands.

================= ===================== ===================== ===================== =====================
\                 partition 1.1         partition 1.2         top 1.1               top 1.2
----------------- --------------------- --------------------- --------------------- ---------------------
flavor or kind    cells  TT     SS      cells  TT     SS      cells  TT     SS      cells  TT     SS
================= ===================== ===================== ===================== =====================
RVT               15.4   1.15   14.4    22.1   2.38   30.6    8.4    1.07   12.7    10.4   1.45   16.9
LVT               12.3   21.74  203.9   6.7    10.60  97.8    2.0    4.03   34.0    0.5    1.29   11.7
SLVT              3.1    20.83  111.4   2.1    14.19  80.3    0.8    19.34  90.6    0.3    8.85   51.6
flops             6.2    16.54  158.5   6.2    7.85   78.9    2.3    2.30   25.2    2.3    1.01   12.8
clock tree        0.2    0.88   7.4     0.2    0.88   7.4     0.2    5.01   40.5    0.2    5.01   40.5
hold cells        1.3    0.12   1.7     1.3    0.12   1.7     1.2    0.11   0.6     1.2    0.06   0.4
other logic       23.2   26.19  162.2   23.2   18.32  120.8   7.4    17.02  71.0    7.4    5.51   26.4
all standard      30.9   43.72  329.7   30.9   27.17  208.8   11.2   24.44  137.4   11.2   11.59  80.2
================= ===================== ===================== ===================== =====================

The standard cells' leakage fell by 37.9% at TT and 36.7% at SS in the
partition, and by 52.6% and 41.6% at the top. The level's leakage fell by
5.5% (301.5 to 285.0 uW) and 4.5% (282.2 to 269.4 uW), since the SRAM
views, which no swap reaches, give 257.8 uW of each. The top's clock
tree keeps its 5.01 uW, now 43% of the top's standard-cell leakage at TT.

============================================ ============== ============== ============== ==============
Figure                                       partition 1.1  partition 1.2  top 1.1        top 1.2
============================================ ============== ============== ============== ==============
leakage at TT, sign-off (goal)               0.3015 mW      0.2850 mW      0.2822 mW      0.2694 mW
                                                            (0.288)                       (0.272)
power on the workload at TT (goal)           28.698 mW      28.223 mW      128.742 mW     126.801 mW
                                                            (28.698)                      (128.74)
SLVT share of standard cells                 10.14%         6.72%          6.78%          2.83%
hold cells, all modes                        2.06%          2.06%          5.37%          5.37%
setup endpoints within 10% of the period     537, 861, 537  892, 861, 892  49, 102, 49    139, 84, 139
(func, shift, capture, at SS)
static IR at workload, VDD / VSS             0.18% / 0.18%  0.18% / 0.18%  0.27% / 0.32%  0.27% / 0.32%
static IR in shift at 1.25x, VDD / VSS       0.152 / 0.145% 0.148 / 0.144% 0.586 / 0.591% 0.579 / 0.584%
============================================ ============== ============== ============== ==============

Setup and hold by mode and corner at sign-off, in ps. TNS is 0 in every
session.

======== ====== ================ ================ ================ ================
mode     corner partition 1.1    partition 1.2    top 1.1          top 1.2
======== ====== ================ ================ ================ ================
func     SS     +22.2 / +22.1    +22.3 / +21.8    +39.8 / +31.2    +45.2 / +32.4
func     TT     +137.1 / +11.2   +136.7 / +10.4   +183.9 / +15.8   +186.3 / +16.4
func     FF     +175.4 / +6.6    +175.9 / +6.8    +239.3 / +7.3    +241.2 / +7.3
shift    SS     +140.1 / +22.1   +140.4 / +21.8   +113.0 / +31.2   +45.0 / +32.4
shift    TT     +262.0 / +11.2   +262.1 / +10.4   +338.5 / +15.8   +298.8 / +16.4
shift    FF     +329.0 / +6.6    +330.0 / +6.8    +465.0 / +7.3    +442.3 / +7.3
capture  SS     +22.2 / +22.1    +22.3 / +21.8    +39.8 / +31.2    +45.2 / +32.4
capture  TT     +137.1 / +11.2   +136.7 / +10.4   +183.9 / +15.8   +186.3 / +16.4
capture  FF     +175.4 / +6.6    +175.9 / +6.8    +239.3 / +7.3    +241.2 / +7.3
======== ====== ================ ================ ================ ================

No level's worst setup or hold, in any mode at SS or FF, lies under
release 1.1's worst (partition +22.2 / +6.6 ps, top +39.8 / +7.3 ps;
the top's hold is 7.276 ps in both). Modes lost slack where they had
more: the top's shift setup at SS fell from +113.0 to +45.0 ps, on the
41-stage path from ``test_mode`` to the asynchronous pins of
``u_shift_clock``, whose buffers went to RVT; the partition's hold at SS
fell by 0.3 ps and at TT by 0.8 ps. Flat timing across the levels gives
+22.3 / +7.3 ps (section 5), against +22.2 / +7.3 ps in release 1.1.

3 Goals
=======

The goals and their derivation from the slack distribution of run r25
stand in ``signoff/cdeq_stream_eco2.toml`` and
``signoff/rishi_cdeq_eco2.toml``. The partition's leakage goal of
0.288 mW allows for the rule that keeps every port's slack, which takes
about a fifth of an unconstrained swap back; it reached 0.2850 mW. The
top's goal of 0.272 mW asks for half of its standard cells' leakage; it
reached 0.2694 mW, with 52.6% of the standard cells' leakage removed.
Neither level's leakage halves as a whole, since the SRAM views give
257.8 uW of each and no swap reaches them. Both total power goals are
release 1.1's figures, and both levels stay under them.

4 Frozen base
=============

Each level's ``[frozen]`` table compares its final DEF with the base's:
ports, pins, pin order, outline, placement, logic, clock tree, and the
wires and vias of M1 to M9 and V1 to V9. All 25 items passed with 0
changes at both levels, with no exception; a change of flavor counts as
a change of size, which the logic item allows. Sign-off's figures agree:
0 cells added, removed or moved and 0 nets routed again; 7,085 cells
resized in the partition and 2,043 at the top.

5 The top on the views against flat timing
==========================================

The partition's views of release 1.2 are written from sign-off's wires,
one corner a session, with the mode constraints' derates left out, and
the top derates the views' arcs once, by its own 5% on cell delays
(``make handoff`` checks that the views' wires are those of the hand-off
SPEF). Up to release 1.1 the views carried the derate, and the top
applied it again. The following table sets the top's sign-off on the
views beside flat timing of both netlists on sign-off's wires
(``make eco2-flat-timing``), over all paths and over the paths through
the top's own cells, which are the paths that the top times on the
views. Slack is setup / hold in ps.

======== ====== ================= ================= =================
mode     corner top on the views  flat, through     flat, all paths
                (sign-off)        the top's cells
======== ====== ================= ================= =================
func     SS     +45.2 / +32.4     +35.2 / +32.4     +22.3 / +32.4
func     FF     +241.2 / +7.3     +243.3 / +7.3     +243.3 / +7.3
shift    SS     +45.0 / +32.4     +45.0 / +32.4     +45.0 / +32.4
shift    FF     +442.3 / +7.3     +442.3 / +7.3     +442.3 / +7.3
capture  SS     +45.2 / +32.4     +35.2 / +32.4     +22.3 / +32.4
capture  FF     +241.2 / +7.3     +243.3 / +7.3     +243.3 / +7.3
======== ====== ================= ================= =================

Flat timing over all paths is limited inside the partition at SS in func
and capture (+22.3 ps, the partition's own sign-off figure), which the
top does not see. Where both time the same paths, shift setup and all
hold, the two agree to 0.1 ps. At SS in func and capture they differ:
flat timing finds paths from ``scan_in`` into the partitions' scan flops
at +35.2 ps (``scan_in[60]`` into ``u_stream3``, through
``u_stream3/scan_in[12]``), which the top does not find among its worst.
A timer session on the views, set up as sign-off's (the same netlist,
wires, constraints and released clock-gate enables; ``make
eco2-view-path``, tests/view_path.py), reads that path at +54.4 ps:
19.2 ps more than flat timing (``scan_in[46]``: +54.5 ps against +35.6
ps). The path ends inside the
partition, where the view holds a setup arc at the pin (+1.2 ps). The
top's derate scales cell and net delays, not check arcs, so that arc
carries no derate of the partition's clock insertion (216 ps at SS) or of
its data path from the pin to the flop (a buffer and four hold cells,
173 ps); flat timing takes 5% of both, about 10.8 ps early on the
capture clock and 8.6 ps late on the data, 19.4 ps in all. At FF in func
the views read 2.1 ps less than flat, on the clock-to-output arcs toward
``scan_out``, where the top's derate applies. The views of release 1.2
are therefore optimistic on setup into the partition's flops by about 5%
of the partition's insertion and inner path, about 19 ps at SS; flat
timing, which the release checks, meets release 1.1's figures. The same
session on release 1.1's views and top reads the path at +71.0 ps, with
the arrival at the pin 34.8 ps earlier (the swap took the top's
``scan_in`` buffers to slower flavors, which its session on the views
allowed) and an arc of -17.5 ps. The weakness is listed in the
integration notes (section 11).

6 The top's capture constraints
===============================

Release 1.1's capture constraints of the top bounded ``scan_en`` by
2.5 ns at the partitions' ``scan_en`` pins. Sign-off's timer and the
hand-off SDC check read the partitions as views with no arc at those
pins, take them as no endpoint and drop the bound (STA-1551); the
layout's timer ends paths there and repairs the top's ``scan_en`` tree to
them (its warning is named in tools/README.rst). The bound is now the
layout's own repair target,
``constraints/rishi_cdeq.capture.layout.sdc``, which the flow's mode
setup reads after the mode's constraints and nothing else reads, and
``make scan-en-share`` holds the arrival at each pin to the share
(5.0 ns at the top less 2.5 ns in the partition), fails if the block's
constraints bound the pins, and fails if the layout's target is not the
share. Rebuilt on the new files, the final DEFs of the base partition,
the base top and the ECO 1 top are those of runs r21 and r23 byte for
byte (see the top of this record), since the layout's timer sees the same
bounds. Their
sign-off changes in two recorded figures, the exceptions (19 to 18) and
the excepted endpoints (9,378 to 9,374 for ``rishi_cdeq``, 9,422 to
9,418 for ``rishi_cdeq_eco1``), and both were recorded again at commit
bfe7f5d (SIGNOFF PASS, 29 and 30 passed). The standalone SDC of the
ECO 2 levels now reads without a warning, and ``make
handoff-sdc-check`` passes: every mode and corner of both levels gives
sign-off's worst setup and hold within 0.001 ps.

7 Own checks
============

The own checks of release 1.2 on this build, each by its make target:

==================================== ================================================
Check                                Result
==================================== ================================================
flat timing, every mode at SS and FF PASS; func and capture SS +22.3 / +32.4, FF
                                     +243.3 / +7.3; shift SS +45.0 / +32.4, FF
                                     +442.3 / +7.3; TNS 0, no untimed endpoint
shift-phase pairs, flat              every pair met; worst setup +209.5 ps
                                     (``clk_shift0`` to ``clk_shift1``, SS), worst
                                     hold +990.4 ps (``clk_shift1`` to ``clk_shift0``,
                                     FF)
scan chain description               70 chains, each leaf left once; byte for byte
                                     those of releases 1.0 and 1.1
scan shift simulation                PASS on both levels; 70 chains of 379 to 389
                                     flops, every root pulsed at launch and capture
four-state reset simulation          PASS, final netlists of both levels (98 RVT,
                                     66 LVT and 62 SLVT masters, every one modelled)
SLVT share                           partition 6.72%, top 2.83% (limit 32%)
hold cells                           partition 2.06%, top 5.37% (limit under 8%)
channels, pin sides                  5.67 um (limit 10 um), no pin on a wrong edge
shift IR at 1.25x shift power        partition 0.148% VDD, 0.144% VSS (limit
                                     0.75%); top 0.579% VDD, 0.584% VSS (limit
                                     2.25%)
scan_en share                        PASS at SS, FF and TT (``make
                                     eco2-scan-en-share``); worst margin
                                     +104.5 ps at SS (``u_stream3``), against
                                     +267.8 ps in release 1.1, since the swap
                                     slowed the top's ``scan_en`` buffers
==================================== ================================================

The shift power of the partition fell from 10.53 to 10.27 mW (its cells
from 7.53 to 7.27 mW). The clock arrivals and bump currents of the
integration notes (sections 8 and 9) were measured again on these
layouts: the VDD bumps carry 172.9 mA in all, 3.2 to 20.6 mA a bump
(175.5 mA in release 1.0), and the VSS solve's segment currents add up to
123.7 mA, 2.5 to 19.2 mA a bump.

8 Checks seen to fail
=====================

Each new or changed check was run once on a bad input:

::

   reset_sim.py --level final, one cell of a copy of the top's netlist renamed AND2x9_ASAP7_75t_SL:
     final netlists: 98 R, 66 L, 63 SL cell masters, 1 without a model
         no model of AND2x9_ASAP7_75t_SL
     reset simulation: FAIL, cells without a model
   scan_en_share.py with release 1.1's capture constraints:
     old_capture.sdc bounds scan_en at the partition pins, which the timer of the views drops
   scan_en_share.py with a layout file that bounds the pins by 2,400 ps:
     the layout's bound to the partition pins, 2400.0 ps, is not the share
   worst_paths.py --flat on a copy of the flat reports whose func SS result reads 30.0 ps:
     worst_paths: .../func_SS.setup.rpt: worst path 22.30 ps, the session's worst slack 30.00 ps
   view_path.py with a port that the top does not have:
     view_path: FAIL, session ended with 1, 1 of 2 paths timed; see .../bad.rpt
   power_slack.py on the swapped top's DEF against release 1.1's sign-off run:
     FAIL power and slack of rishi_cdeq_eco2 could not be measured: _06678_ is INVx2_ASAP7_75t_R in the DEF and INVx2_ASAP7_75t_L in sign-off's power run
   make handoff with one capacitance of the partition's SS view wires changed to 9.99:
     handoff: cdeq_stream_eco2's ss view was written on other wires than sign-off's
   make handoff, on the first try, before the check left out the cell names of the SPEF:
     handoff: cdeq_stream_eco2's ss view was written on other wires than sign-off's
   make handoff-sdc-check, before it took the partition views named in the hand-off:
     rishi_cdeq_eco2 func ss: setup wns 36.152 ps against 45.238 ps of the reference
     FAIL hand-off SDC

The last two were faults of the checks. The first failed on equal wires,
since the SPEF names each driver's cell; the check now leaves out that
field and the date, and fails on any other difference (commit 6f85cb4).
The second timed the ECO 2 top on release 1.1's partition views, in the
standalone SDC's session and in the session of the project constraints
alike; it now takes the views of the partition that the hand-off names,
and every mode and corner of both levels equals sign-off within 0.001 ps
(commit e2b6ced).

9 Five worst paths per mode
===========================

The five worst setup paths at SS and hold paths at FF of each mode, as
``make eco2-worst-paths`` writes them (tests/worst_paths.py), follow for
the partition and the top at sign-off and for flat timing. The capture
mode gives the same paths as func at both levels. The partition's setup
paths are its multiplier and adder paths, as in release 1.0; its worst
hold paths run from its input ports. The top's worst setup path in func
runs through the loader's cone of ECO 1; in shift it is the ``test_mode``
path above. Its worst hold paths are single scan hops.

Partition at sign-off
---------------------

cdeq_stream_eco2 func setup SS: 5 worst paths, times in ps

==== ======== ========== ========== =================================================================== =================================================================== ====== =======
rank slack_ps launch     capture    start                                                               end                                                                 stages data_ps
==== ======== ========== ========== =================================================================== =================================================================== ====== =======
1    22.3     clk_sample clk_sample ``g_subfilter[10].u_subfilter.g_tap[0].real_by_imag[0]$_DFF_P_/QN`` ``g_subfilter[10].u_subfilter.g_tap[0].sum_imag[15]$_DFF_P_/D``     27     810.1
2    23.3     clk_sample clk_sample ``u_postadd.history_u1[0][0][3]$_DFF_P_/QN``                        ``u_postadd.group_out[0][0][1][17]$_DFF_P_/D``                      26     812.2
3    25.2     clk_sample clk_sample ``g_subfilter[3].u_subfilter.g_tap[1].real_by_imag[0]$_DFF_P_/QN``  ``g_subfilter[3].u_subfilter.g_tap[1].sum_imag[14]$_DFF_P_/D``      25     808.7
4    25.2     clk_sample clk_sample ``u_preadd.g_subfilter[14].g_part[0].input_word[1]$_DFF_P_/QN``     ``g_subfilter[14].u_subfilter.g_tap[0].real_by_imag[14]$_DFF_P_/D`` 21     821.4
5    25.3     clk_sample clk_sample ``u_tap_combiner.active[172]$_SDFF_PP0_/QN``                        ``g_subfilter[6].u_subfilter.g_tap[1].imag_by_real[12]$_DFF_P_/D``  15     804.4
==== ======== ========== ========== =================================================================== =================================================================== ====== =======

cdeq_stream_eco2 func hold FF: 5 worst paths, times in ps

==== ======== ========== ========== ================ ============================================= ====== =======
rank slack_ps launch     capture    start            end                                           stages data_ps
==== ======== ========== ========== ================ ============================================= ====== =======
1    6.8      clk_sample clk_sample ``scan_in[6]``   ``u_tap_combiner.raw_high[44]$_DFF_P_/SI``    2      36.0
2    9.3      clk_sample clk_sample ``tap_set[2]``   ``u_tap_combiner.set_address[2]$_DFFE_PP_/D`` 3      43.7
3    9.5      clk_sample clk_sample ``din_data[62]`` ``u_input_reg.word_data[32]$_SDFF_PP0_/D``    2      40.3
4    9.8      clk_sample clk_sample ``din_data[48]`` ``u_input_reg.word_data[12]$_SDFF_PP0_/D``    2      39.8
5    10.0     clk_sample clk_sample ``tap_set[4]``   ``u_tap_combiner.set_address[4]$_DFFE_PP_/D`` 3      44.5
==== ======== ========== ========== ================ ============================================= ====== =======

cdeq_stream_eco2 shift setup SS: 5 worst paths, times in ps

==== ======== ========= ========= ========= ============================================= ====== =======
rank slack_ps launch    capture   start     end                                           stages data_ps
==== ======== ========= ========= ========= ============================================= ====== =======
1    140.4    clk_shift clk_shift ``rst_n`` ``u_tap_combiner.active[343]$_SDFF_PP0_/D``   8      381.6
2    140.7    clk_shift clk_shift ``rst_n`` ``u_tap_combiner.active[279]$_SDFF_PP0_/D``   8      384.6
3    140.9    clk_shift clk_shift ``rst_n`` ``u_tap_combiner.set_address[0]$_DFFE_PP_/D`` 11     381.4
4    141.0    clk_shift clk_shift ``rst_n`` ``u_tap_combiner.set_address[1]$_DFFE_PP_/D`` 11     381.2
5    141.8    clk_shift clk_shift ``rst_n`` ``u_tap_combiner.u_gate_active.u_icg/ENA``    7      224.8
==== ======== ========= ========= ========= ============================================= ====== =======

cdeq_stream_eco2 shift hold FF: 5 worst paths, times in ps

==== ======== ========= ========= ================ ============================================= ====== =======
rank slack_ps launch    capture   start            end                                           stages data_ps
==== ======== ========= ========= ================ ============================================= ====== =======
1    6.8      clk_shift clk_shift ``scan_in[6]``   ``u_tap_combiner.raw_high[44]$_DFF_P_/SI``    2      36.0
2    9.3      clk_shift clk_shift ``tap_set[2]``   ``u_tap_combiner.set_address[2]$_DFFE_PP_/D`` 3      43.7
3    9.5      clk_shift clk_shift ``din_data[62]`` ``u_input_reg.word_data[32]$_SDFF_PP0_/D``    2      40.3
4    9.8      clk_shift clk_shift ``din_data[48]`` ``u_input_reg.word_data[12]$_SDFF_PP0_/D``    2      39.8
5    10.0     clk_shift clk_shift ``tap_set[4]``   ``u_tap_combiner.set_address[4]$_DFFE_PP_/D`` 3      44.5
==== ======== ========= ========= ================ ============================================= ====== =======

Top at sign-off
---------------

rishi_cdeq_eco2 func setup SS: 5 worst paths, times in ps

==== ======== ========== ========== ============================================ ======================================== ====== =======
rank slack_ps launch     capture    start                                        end                                      stages data_ps
==== ======== ========== ========== ============================================ ======================================== ====== =======
1    45.2     clk_sample clk_sample ``u_loader.busy_status[3]$_DFF_P_/QN``       ``u_loader.tap_set[5]$_DFF_P_/D``        17     778.3
2    47.8     clk_sample clk_sample ``u_loader.status_wait[0]$_SDFFE_PP1P_/QN``  ``u_loader.tap_set[20]$_DFF_P_/D``       18     748.8
3    49.9     clk_sample clk_sample ``u_bridge.request_address[5]$_DFFE_PP_/QN`` ``u_bridge.result_rdata[0]$_DFFE_PP_/D`` 11     774.9
4    51.2     clk_sample clk_sample ``u_bridge.request_address[5]$_DFFE_PP_/QN`` ``u_bridge.result_rdata[6]$_DFFE_PP_/D`` 12     768.1
5    51.2     clk_sample clk_sample ``u_loader.candidate[4]$_SDFFE_PP0P_/QN``    ``u_loader.tap_load[2]$_SDFF_PP0_/D``    13     736.8
==== ======== ========== ========== ============================================ ======================================== ====== =======

rishi_cdeq_eco2 func hold FF: 5 worst paths, times in ps

==== ======== ========== ========== ===================================================== ========================================= ====== =======
rank slack_ps launch     capture    start                                                 end                                       stages data_ps
==== ======== ========== ========== ===================================================== ========================================= ====== =======
1    7.3      clk_sample clk_sample ``u_eq_port1.stage_data[95]$_DFF_P_/QN``              ``u_eq_port2.stage_valid$_SDFF_PP0_/SI``  1      38.6
2    7.7      clk_sample clk_sample ``u_rx_port1.data_out[56]$_DFF_P_/QN``                ``u_rx_port1.data_out[55]$_DFF_P_/SI``    1      30.6
3    8.1      clk_sample clk_sample ``u_eq_port1.data_out[86]$_SDFF_PP0_/QN``             ``u_eq_port2.valid_out$_SDFF_PP0_/SI``    1      39.7
4    8.4      clk_sample clk_sample ``u_tap_library.library_word[1][30]$_SDFFE_PP0P_/QN`` ``u_tap_library.u_sram1.u_ram/wd_in[62]`` 3      84.7
5    8.6      clk_sample clk_sample ``u_tap_library.library_word[2][1]$_SDFFE_PP0P_/QN``  ``u_tap_library.u_sram1.u_ram/wd_in[65]`` 3      82.2
==== ======== ========== ========== ===================================================== ========================================= ====== =======

rishi_cdeq_eco2 shift setup SS: 5 worst paths, times in ps

==== ======== ====== ========== ============= ======================================================= ====== =======
rank slack_ps launch capture    start         end                                                     stages data_ps
==== ======== ====== ========== ============= ======================================================= ====== =======
1    45.0     none   clk_sample ``test_mode`` ``u_shift_clock.sample_wait[3]$_DFFE_PN1P_/SETN``       41     962.8
2    45.4     none   clk_sample ``test_mode`` ``u_shift_clock.sample_wait[0]$_DFFE_PN1P_/SETN``       41     962.5
3    57.9     none   clk_sample ``test_mode`` ``u_shift_clock.sample_scan_stage[0]$_DFF_PN0_/RESETN`` 41     962.9
4    57.9     none   clk_sample ``test_mode`` ``u_shift_clock.sample_wait[2]$_DFFE_PN0P_/RESETN``     41     962.9
5    58.1     none   clk_sample ``test_mode`` ``u_shift_clock.sample_scan_stage[1]$_DFF_PN0_/RESETN`` 41     962.7
==== ======== ====== ========== ============= ======================================================= ====== =======

rishi_cdeq_eco2 shift hold FF: 5 worst paths, times in ps

==== ======== ========== ========== ===================================================== ========================================= ====== =======
rank slack_ps launch     capture    start                                                 end                                       stages data_ps
==== ======== ========== ========== ===================================================== ========================================= ====== =======
1    7.3      clk_shift0 clk_shift0 ``u_eq_port1.stage_data[95]$_DFF_P_/QN``              ``u_eq_port2.stage_valid$_SDFF_PP0_/SI``  1      38.6
2    7.7      clk_shift0 clk_shift0 ``u_rx_port1.data_out[56]$_DFF_P_/QN``                ``u_rx_port1.data_out[55]$_DFF_P_/SI``    1      30.5
3    8.1      clk_shift0 clk_shift0 ``u_eq_port1.data_out[86]$_SDFF_PP0_/QN``             ``u_eq_port2.valid_out$_SDFF_PP0_/SI``    1      39.8
4    8.4      clk_shift0 clk_shift0 ``u_tap_library.library_word[1][30]$_SDFFE_PP0P_/QN`` ``u_tap_library.u_sram1.u_ram/wd_in[62]`` 3      84.7
5    8.6      clk_shift0 clk_shift0 ``u_tap_library.library_word[2][1]$_SDFFE_PP0P_/QN``  ``u_tap_library.u_sram1.u_ram/wd_in[65]`` 3      82.3
==== ======== ========== ========== ===================================================== ========================================= ====== =======

Flat timing of both levels
--------------------------

flat func setup SS: 5 worst paths, times in ps

==== ======== ========== ========== ============================================================================= ========================================================================= ====== =======
rank slack_ps launch     capture    start                                                                         end                                                                       stages data_ps
==== ======== ========== ========== ============================================================================= ========================================================================= ====== =======
1    22.3     clk_sample clk_sample ``u_stream0/g_subfilter[10].u_subfilter.g_tap[0].real_by_imag[0]$_DFF_P_/QN`` ``u_stream0/g_subfilter[10].u_subfilter.g_tap[0].sum_imag[15]$_DFF_P_/D`` 27     810.0
2    22.3     clk_sample clk_sample ``u_stream1/g_subfilter[10].u_subfilter.g_tap[0].real_by_imag[0]$_DFF_P_/QN`` ``u_stream1/g_subfilter[10].u_subfilter.g_tap[0].sum_imag[15]$_DFF_P_/D`` 27     810.1
3    22.3     clk_sample clk_sample ``u_stream2/g_subfilter[10].u_subfilter.g_tap[0].real_by_imag[0]$_DFF_P_/QN`` ``u_stream2/g_subfilter[10].u_subfilter.g_tap[0].sum_imag[15]$_DFF_P_/D`` 27     810.1
4    22.3     clk_sample clk_sample ``u_stream3/g_subfilter[10].u_subfilter.g_tap[0].real_by_imag[0]$_DFF_P_/QN`` ``u_stream3/g_subfilter[10].u_subfilter.g_tap[0].sum_imag[15]$_DFF_P_/D`` 27     810.1
5    23.4     clk_sample clk_sample ``u_stream3/u_postadd.history_u1[0][0][3]$_DFF_P_/QN``                        ``u_stream3/u_postadd.group_out[0][0][1][17]$_DFF_P_/D``                  26     812.3
==== ======== ========== ========== ============================================================================= ========================================================================= ====== =======

flat func hold FF: 5 worst paths, times in ps

==== ======== ========== ========== ===================================================== ========================================= ====== =======
rank slack_ps launch     capture    start                                                 end                                       stages data_ps
==== ======== ========== ========== ===================================================== ========================================= ====== =======
1    7.3      clk_sample clk_sample ``u_eq_port1.stage_data[95]$_DFF_P_/QN``              ``u_eq_port2.stage_valid$_SDFF_PP0_/SI``  1      38.6
2    7.7      clk_sample clk_sample ``u_rx_port1.data_out[56]$_DFF_P_/QN``                ``u_rx_port1.data_out[55]$_DFF_P_/SI``    1      30.6
3    8.1      clk_sample clk_sample ``u_eq_port1.data_out[86]$_SDFF_PP0_/QN``             ``u_eq_port2.valid_out$_SDFF_PP0_/SI``    1      39.7
4    8.4      clk_sample clk_sample ``u_tap_library.library_word[1][30]$_SDFFE_PP0P_/QN`` ``u_tap_library.u_sram1.u_ram/wd_in[62]`` 3      84.7
5    8.6      clk_sample clk_sample ``u_tap_library.library_word[2][1]$_SDFFE_PP0P_/QN``  ``u_tap_library.u_sram1.u_ram/wd_in[65]`` 3      82.2
==== ======== ========== ========== ===================================================== ========================================= ====== =======

flat shift setup SS: 5 worst paths, times in ps

==== ======== ====== ========== ============= ======================================================= ====== =======
rank slack_ps launch capture    start         end                                                     stages data_ps
==== ======== ====== ========== ============= ======================================================= ====== =======
1    45.0     none   clk_sample ``test_mode`` ``u_shift_clock.sample_wait[3]$_DFFE_PN1P_/SETN``       41     962.8
2    45.4     none   clk_sample ``test_mode`` ``u_shift_clock.sample_wait[0]$_DFFE_PN1P_/SETN``       41     962.5
3    57.9     none   clk_sample ``test_mode`` ``u_shift_clock.sample_scan_stage[0]$_DFF_PN0_/RESETN`` 41     962.9
4    57.9     none   clk_sample ``test_mode`` ``u_shift_clock.sample_wait[2]$_DFFE_PN0P_/RESETN``     41     962.9
5    58.1     none   clk_sample ``test_mode`` ``u_shift_clock.sample_scan_stage[1]$_DFF_PN0_/RESETN`` 41     962.7
==== ======== ====== ========== ============= ======================================================= ====== =======

flat shift hold FF: 5 worst paths, times in ps

==== ======== ========== ========== ===================================================== ========================================= ====== =======
rank slack_ps launch     capture    start                                                 end                                       stages data_ps
==== ======== ========== ========== ===================================================== ========================================= ====== =======
1    7.3      clk_shift0 clk_shift0 ``u_eq_port1.stage_data[95]$_DFF_P_/QN``              ``u_eq_port2.stage_valid$_SDFF_PP0_/SI``  1      38.6
2    7.7      clk_shift0 clk_shift0 ``u_rx_port1.data_out[56]$_DFF_P_/QN``                ``u_rx_port1.data_out[55]$_DFF_P_/SI``    1      30.5
3    8.1      clk_shift0 clk_shift0 ``u_eq_port1.data_out[86]$_SDFF_PP0_/QN``             ``u_eq_port2.valid_out$_SDFF_PP0_/SI``    1      39.8
4    8.4      clk_shift0 clk_shift0 ``u_tap_library.library_word[1][30]$_SDFFE_PP0P_/QN`` ``u_tap_library.u_sram1.u_ram/wd_in[62]`` 3      84.7
5    8.6      clk_shift0 clk_shift0 ``u_tap_library.library_word[2][1]$_SDFFE_PP0P_/QN``  ``u_tap_library.u_sram1.u_ram/wd_in[65]`` 3      82.3
==== ======== ========== ========== ===================================================== ========================================= ====== =======

