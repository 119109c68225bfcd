=======================================================
r29: ECO 3, spare cells on the routed partition and top
=======================================================

ECO 3 places groups of spare cells in the free sites of the routed
partition and top of release 1.2 (levels ``cdeq_stream_eco3`` and
``rishi_cdeq_eco3``), ties their inputs through tie cells of each group
and routes only the new tie nets. No existing cell moves, changes or
goes, but the fillers that a spare replaces, and no existing wire
changes. The count, mix, spread and flavors are derived in the
specification, section 14; the stage's rule stands in the header of
``flow/common/spare_cells.tcl``. The runs that decided the release are
the sign-off of both levels: the partition with ``--record`` at commit
47f056c, the top with ``--record`` at commit a47fd2e, its timing recorded again on
the final partition views at commit 05de839.

.. image:: r29_stream.png

.. image:: r29_top.png

The pictures (``flow/common/spare_picture.tcl``) mark each group by a box
2 um wider than its cells: olive for an LVT group, hatched for an RVT
group (the two in the top's south strip).

1 The stage
===========

The plan is written from the base's final DEF by
``flow/common/spare_plan.py``; the stage runs it on the base's final
database. Its log lines:

::

   cdeq_stream_eco3
   spare_plan: 30,932 logic cells, 1,068 candidate centres, 23 groups cover them
   spare_plan: 18424 nearer slots passed over for wires in the way
   spare_plan: 26 groups, 338 cells, every logic cell within 24.92 um of a whole group (bar 25 um)
   spare: 26 groups, 338 cells added, 1482 fillers removed, 650 inputs tied
   spare: 36183 existing nets held as fixed shapes
   spare: 0 existing nets routed again, 0 violations, 0 wiring faults

   rishi_cdeq_eco3
   spare_plan: 21 groups, 273 cells, every logic cell within 49.79 um of a whole group (bar 50 um)
   spare: 21 groups, 273 cells added, 1197 fillers removed, 525 inputs tied
   spare: 12328 existing nets held as fixed shapes
   spare: 0 existing nets routed again, 0 violations, 0 wiring faults

The stage took three tries to route the tie nets without touching an
existing wire.

- First, the tie nets were routed by an incremental global route and the
  detailed router with every existing net ``dont_touch``. The router
  moved 17 existing nets of the partition to make way, and 14 when every
  existing net was given to it as a net to route first. Pins of the
  spares sat under M2 wires of the existing nets.
- The plan then kept every spare off existing M1 wires and off M2 tracks
  taken within a track of its pins and its own M2 shapes (SDFHx1 and
  XOR2x1 have M2 pins). A first version took M2 tracks as a global 36 nm
  grid; they are placed per row (offsets 45 to 225 nm and the rail), and
  with the per-row tracks no existing net of the partition moved.
- The top still lost 8 existing nets, among them a clock net. Its tie
  nets are now routed with every existing wire held: each existing wire
  is taken off its net and the net carries the same shapes as special
  wires, which the routers treat as fixed; after routing, each net takes
  its own wire back. The router does not count a fault against a fixed
  wire, and the top's first route left one (an M2 end-of-line and corner
  spacing between a tie net and an existing net beside an XOR2 pin). A
  group whose own M2 lies within a track of an existing wire on the next
  tracks is now left out of the plan, and the stage blocks any spot left
  and routes its tie nets again, up to three rounds.

Both levels then routed with no existing net moved, no violation and no
open. The stage takes 2 s (partition) and 25 s (top); the plans take
3.5 and 10 minutes, most of it placing a trial group at each candidate
centre.

2 Before and after
==================

The following table sets release 1.2 beside the spare levels. Release
1.2's partition is its own sign-off (run r26); the top's timing
reference is release 1.2's top on views of the new method (run r28).
Slack is in ps, setup at SS and hold at FF, the worst over the three
modes.

============================= ================= ================= ================= =================
Figure                        partition 1.2     partition 1.3     top 1.2           top 1.3
============================= ================= ================= ================= =================
logic cells                   30,932            30,932            11,182            11,182
spare cells (groups)          0                 338 (26)          0                 273 (21)
fillers                       142,329           140,847           404,150           402,953
utilization, without spares   47.61%            47.61%            n/a               n/a
utilization, with spares      47.61%            47.96%            n/a               n/a
cell area (sign-off)          5,086.7 um2       5,129.9 um2       1,610.4 um2       1,645.3 um2
wire length                   170,438 um        170,639 um        167,788 um        167,944 um
leakage at TT                 0.28497 mW        0.28536 mW        0.26939 mW        0.26967 mW
power on the workload         28.2230 mW        28.2238 mW        126.8009 mW       126.8043 mW
setup, all modes              +22.3             +22.3             +35.2 (r28)       +35.3
hold, all modes               +6.8              +6.3              +7.3              +7.3
SLVT share                    6.72%             6.72%             2.83%             2.83%
hold cells of cell area       2.06%             2.06%             5.37%             5.37%
static IR at the workload     0.18%             0.18%             0.32%             0.32%
static IR in shift, 1.25x     0.148% / 0.144%   0.148% / 0.144%   0.579% / 0.584%   0.581% / 0.586%
existing nets routed again    0                 0                 0                 0
new nets (tie nets)           0                 52                0                 42
============================= ================= ================= ================= =================

By mode and corner, setup / hold in ps:

======== ====== ================= ================= ================= ================= =================
Mode     Corner partition 1.2     partition 1.3     top 1.2, own      top 1.2, r28      top 1.3
======== ====== ================= ================= ================= ================= =================
func     SS     +22.3 / +21.8     +22.3 / +21.7     +45.2 / +32.4     +35.2 / +32.4     +35.3 / +32.4
func     FF     +175.9 / +6.8     +175.4 / +6.3     +241.2 / +7.3     +241.2 / +7.3     +241.1 / +7.3
shift    SS     +140.4 / +21.8    +140.3 / +21.7    +45.0 / +32.4     +45.0 / +32.4     +45.0 / +32.4
shift    FF     +330.0 / +6.8     +329.5 / +6.3     +442.3 / +7.3     +442.3 / +7.3     +442.3 / +7.3
capture  SS     +22.3 / +21.8     +22.3 / +21.7     +45.2 / +32.4     +35.2 / +32.4     +35.3 / +32.4
capture  FF     +175.9 / +6.8     +175.4 / +6.3     +241.2 / +7.3     +241.2 / +7.3     +241.1 / +7.3
======== ====== ================= ================= ================= ================= =================

The largest fall is the partition's hold at FF, 0.5 ps, on the same path
as before (``scan_in[6]`` into ``u_tap_combiner.raw_high[44]``), whose
wires now run beside a tie net; every figure stays within 1 ps of its
reference. Flat timing across both levels (``make eco3-flat-timing``)
gives the figures of release 1.2: setup +22.3 ps at SS in func and
capture and +45.0 ps in shift, hold +7.3 ps at FF and +32.4 ps at SS,
with every pair of shift phases met.

3 Spread
========

``make eco3-spread`` (tests/spare_spread.py) measures, from each final
DEF, the distance from every logic cell's centre to the farthest cell of
its nearest group, and checks every group's mix:

::

   level cdeq_stream, bar 25 um
   groups 26, complete 26, spare cells 338
   logic cells checked 30932
   worst 24.92 um: _54811_ (INVx1_ASAP7_75t_R) at 64.67 32.53, group g03
   distance (um) at percentile 50: 13.99, 90: 20.49, 99: 23.63, 100: 24.92 (nearest rank)
   PASS

   level rishi_cdeq, bar 50 um
   groups 21, complete 21, spare cells 273
   logic cells checked 11182
   worst 49.79 um: output5407 (BUFx2_ASAP7_75t_R) at 61.70 1.49, group g08
   distance (um) at percentile 50: 20.79, 90: 41.28, 99: 47.06, 100: 49.79 (nearest rank)
   PASS

.. image:: r29_stream_spread.png

.. image:: r29_top_spread.png

The maps shade each logic cell from green (at a group) to orange (at the
bar) and mark the groups in blue. The check was seen to fail on copies of
release 1.2's DEFs with groups made of renamed fillers: with one group of
a passing grid removed (67 cells beyond 25 um), with one group short of
its majority gate, with a placement line cut short, with a badly named
spare, on a DEF without spares, and, at the top, with the plan's twelve
groups (1,104 cells beyond 50 um).

4 Frozen bases and goals
========================

Both levels keep ports, pins, pin order, outline, placement, logic and
clock tree of release 1.2, and the wires and vias of every routing layer,
with the spare cells excepted by name. The frozen check does not count
the fillers as cells, so it needs no exception for them. Sign-off counts
the new tie nets among the nets routed again, so the goal holds that
figure less the tie nets at 0:

::

   PASS  frozen       26 of 26 items passed, 86 s
           note: logic: frozen.except allows 52 changes
           note: layer/M2: frozen.except allows 52 changes
   PASS  goals        6 of 6 items passed, 0 s
   ... existing_nets_rerouted=0
   SIGNOFF PASS cdeq_stream_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals of leakage and power are release 1.2's figures plus the
spares' own (specification, section 14.5): the partition 0.2855 mW and
28.244 mW, measured 0.28536 and 28.2238 mW; the top 0.2698 mW and
126.899 mW, measured 0.26967 and 126.8043 mW.

5 The partition's views
=======================

The views of release 1.3 are written from the partition's final database
on its own sign-off wires, one session a mode and corner, and the top's
derate reaches their delay arcs but no check arc. ``tests/view_check.py``
times the top on the views of each mode and both netlists flat, on
sign-off's wires of both levels, and compares the worst setup and hold
slack through every partition pin (1,148 to 1,156 pins a mode and corner)
and the 100 worst paths through partition pins of each mode and corner.
The views must read no pin more than 0.5 ps above flat timing and none
more than 5 ps below it. Three attempts were made, each from the cause
that the one before left.

1. The check arcs carry the partition's own derate and the delay arcs
   none (``VIEW_CHECK_DERATE``, ``flow/common/view_merge.py``): the
   session writes the model with and without the mode's derates and takes
   the check arcs from the first. The 19.7 ps optimism of release 1.2 on
   ``scan_in[60]`` fell to 2.6 ps, but the model writer's setup arcs read
   up to 12.4 ps below the session's own paths into the partition, and
   the functional views lack the capture arc at ``scan_en`` (+1,104 ps).
2. Every setup and hold table is measured on the timer's own path ends in
   the session (``VIEW_EXACT_ARCS``, ``flow/common/view_arcs.tcl``), the
   worst over all endpoints under the mode's derates and without clock
   uncertainty, and a view is written for each mode (``VIEW_MODES``). The
   largest optimism fell to +1.6 ps in func and capture. What was left
   was a boundary effect: on the views the top's clock driver sees the
   partition's clk pin as one lumped 7.9 fF at the end of its wire,
   flat the load lies behind the partition's clock wire, so each
   partition's clock reads 0.75 to 1.35 ps late at SS and 0.62 to 1.09 ps
   at FF.
3. The setup arcs carry a guard of 2.0 ps (SS and TT) and 1.5 ps (FF),
   the measured lateness plus 0.4 ps for the wire and slew, rounded up,
   and the early clock-to-output arcs as much less; ``scan_en`` in
   capture, bounded without clock latency, takes none. The check now
   times every pin whose vertex slacks breach a limit by its worst path
   on both sides, which removed false readings of -25 to -65 ps.

The check on the released levels after the third attempt, in ps, views
against flat timing:

======== ====== ================ ================ ========= ==========
Mode     Corner views            flat             optimism  pessimism
======== ====== ================ ================ ========= ==========
func     SS     +35.8 / +35.6    +36.3 / +36.3    -0.3      -7.6
shift    SS     +208.7 / +63.3   +209.5 / +64.0   +3.2      -7.6
capture  SS     +35.8 / +35.6    +36.3 / +36.3    +0.3      -7.6
func     FF     +240.7 / +10.0   +241.7 / +10.6   -0.5      -3.8
shift    FF     +574.0 / +19.3   +574.7 / +20.2   +3.0      -4.7
capture  FF     +240.7 / +10.0   +241.7 / +10.6   -0.4      -3.8
======== ====== ================ ================ ========= ==========

In func and capture no pin reads more than 0.3 ps above flat timing. In
shift the scan ports of partitions 1 to 3 read up to 3.2 ps above it on
setup, and their scan outputs 5.1 to 5.5 ps below it. Their budgets count
from each partition's clk pin, a hierarchical pin on which the flat
timer has no vertex, so flat timing takes the leaf pin that clk drives
inside the partition, 3.7 ps later; the difference is the check's own
reference, not known to be a fault of the views, and is not shown either
way. ``tap_load`` hold reads 7.3 to 7.6 ps below flat timing at SS on all
four partitions (pessimistic), not traced to its endpoint. The target is
missed after three attempts and stands in signoff/pending (``handoff``,
``eco3-view-check``): ``make handoff`` writes the set and then fails its
gate, which holds the views to the optimism limit alone, on the 192
shift pins. Release 1.2's own views failed the check of the second
attempt with 11,066 problems (+18.6 ps on the ``scan_in[60]`` path); the
third attempt's check, which times every breaching pin by path, was not
run to its end on them (6,905 pins to time, about 70 minutes), so its
failure there is shown by the earlier version only.

6 A metal-only change on a scratch copy
=======================================

Design review R20 asks that a spare flop be usable without a base-layer
change. ``make eco3-trial`` (``flow/rishi_cdeq_eco3/spare_trial.tcl``)
takes a scratch copy of the released top, never released, and wires a
spare NAND2 and a spare flop of the group nearest the loader's scan flops
into an observation register: the NAND2 takes the outputs of two loader
flops, the flop captures it on the clock-tree leaf and scan enable of the
nearest loader scan flop, and the flop is spliced into that flop's chain
behind it. Only pins of the two spares and of the chain's next flop
change nets; the touched nets and the group's tie nets are routed again.

::

   trial: group g00, u_loader.dwell_count\[1\]$_DFFE_PP_ 1.0 um from its flop
   trial: spare_g00_nand2 on _02181_, _02184_, spare_g00_flop0 on clknet_leaf_4_clknet_region_west_07371
          behind u_loader.dwell_count\[1\]$_DFFE_PP_ in its chain
   trial: 0 wiring faults
   scan description rishi_cdeq: 70 chains, 27182 flops, lengths 379 to 389
   PASS  frozen       5 of 5 items passed, 58 s
   PASS  electrical   19 of 19 items passed, 111 s
   PASS  slack        63 of 63 items passed, 111 s
   figures: period_ns=0.909 setup_slack_ns=0.037297 hold_slack_ns=0.007276
   scan_sim rishi_cdeq: PASS

The frozen check holds ports, pins, pin order, outline and the base
layers (every cell in its place with its master, fill included) to the
released top: 0 cells added, removed, resized or moved. The router
routed 18 nets again, the six touched ones and neighbours that it moved
to make way, which a metal-only change may. The spliced chain grew from
380 to 381 flops, still within 10% of the others, and the scan shift
simulation passed through it with the spare flop at position 8. Setup
and hold at sign-off were those of the top at the time (+37.3 ps at SS
and +7.3 ps at FF, on the partition views before the clock-pin guard of
section 5).

7 Own checks
============

Every own check of release 1.3 passed on these layouts:

- ``make eco3-targets``: SLVT share 6.72% and 2.83%, hold cells 2.06% and
  5.37% of cell area, utilization 47.61% without spares and 47.96% with,
  channels 5.67 um, no pin on a wrong edge; 338 and 273 unused spares
  left out of the counts.
- ``make eco3-scan-description``: 16 chains of 388 to 389 flops in the
  partition and 70 of 379 to 389 at the top, each leaving every clock-tree
  leaf once; 52 and 250 unused spare flops listed apart.
- ``make eco3-scan-sim``: the scan shift simulation passes on both final
  netlists.
- ``make eco3-reset-sim``: no control output unknown after reset, on the
  final netlists.
- ``make eco3-flat-timing``: figures of release 1.2 (section 2); every
  pair of shift phases meets.
- ``make eco3-shift-ir``: 0.148% VDD and 0.144% VSS in the partition,
  0.581% and 0.586% at the top, at 1.25 times shift power.
- ``make eco3-scan-en-share``: the worst margin at the partitions'
  ``scan_en`` pins is +104.5 ps at SS, as in release 1.2.
- ``make eco3-spread`` (section 3).

8 Checks seen to fail
=====================

Besides the spread check (section 3), three of the own checks first
failed on release 1.3 and were mended at their cause:

- Flat timing counted the 250 unclocked spare clock pins as setup
  warnings. It now leaves out a warning whose pins are all unused spare
  flops' clocks, and fails on any other pin in it.
- The shift IR check counted the 52 spare flops of the partition as scan
  flops that see no shift clock. It now knows an unused spare flop by its
  clock on its group's tie net.
- The scan enable share check took the 231 open spare outputs of the top
  as drivers without parasitics. It now counts them apart.

The stage itself failed on its first tries (section 1) whenever an
existing wire moved.

9 Five worst paths per mode
===========================

The five worst setup paths at SS and hold paths at FF of each mode, from
each level's sign-off (``make eco3-worst-paths``); the top's come from
its timing on the final views (run at commit 05de839). Flat timing's
worst paths across both levels follow them.

cdeq_stream_eco3 capture setup SS, five worst paths (ps):

==== ======== ========== ========== =================================================================== =================================================================== ====== =======
rank slack_ps launch     capture    start                                                               end                                                                 stages data_ps
==== ======== ========== ========== =================================================================== =================================================================== ====== =======
1    22.3     clk_sample clk_sample ``g_subfilter[10].u_subfilter.g_tap[0].real_by_imag[0]$_DFF_P_/QN`` ``g_subfilter[10].u_subfilter.g_tap[0].sum_imag[15]$_DFF_P_/D``     27     810.1
2    23.3     clk_sample clk_sample ``u_postadd.history_u1[0][0][3]$_DFF_P_/QN``                        ``u_postadd.group_out[0][0][1][17]$_DFF_P_/D``                      26     812.2
3    25.2     clk_sample clk_sample ``u_preadd.g_subfilter[14].g_part[0].input_word[1]$_DFF_P_/QN``     ``g_subfilter[14].u_subfilter.g_tap[0].real_by_imag[14]$_DFF_P_/D`` 21     821.3
4    25.2     clk_sample clk_sample ``g_subfilter[3].u_subfilter.g_tap[1].real_by_imag[0]$_DFF_P_/QN``  ``g_subfilter[3].u_subfilter.g_tap[1].sum_imag[14]$_DFF_P_/D``      25     808.7
5    25.2     clk_sample clk_sample ``u_tap_combiner.active[172]$_SDFF_PP0_/QN``                        ``g_subfilter[6].u_subfilter.g_tap[1].imag_by_real[12]$_DFF_P_/D``  15     804.4
==== ======== ========== ========== =================================================================== =================================================================== ====== =======

cdeq_stream_eco3 capture hold FF, five worst paths (ps):

==== ======== ========== ========== ================ ============================================= ====== =======
rank slack_ps launch     capture    start            end                                           stages data_ps
==== ======== ========== ========== ================ ============================================= ====== =======
1    6.3      clk_sample clk_sample ``scan_in[6]``   ``u_tap_combiner.raw_high[44]$_DFF_P_/SI``    2      35.9
2    8.8      clk_sample clk_sample ``tap_set[2]``   ``u_tap_combiner.set_address[2]$_DFFE_PP_/D`` 3      43.6
3    9.0      clk_sample clk_sample ``din_data[62]`` ``u_input_reg.word_data[32]$_SDFF_PP0_/D``    2      40.4
4    9.3      clk_sample clk_sample ``din_data[48]`` ``u_input_reg.word_data[12]$_SDFF_PP0_/D``    2      39.8
5    9.6      clk_sample clk_sample ``tap_set[4]``   ``u_tap_combiner.set_address[4]$_DFFE_PP_/D`` 3      44.5
==== ======== ========== ========== ================ ============================================= ====== =======

cdeq_stream_eco3 func setup SS, five worst paths (ps):

==== ======== ========== ========== =================================================================== =================================================================== ====== =======
rank slack_ps launch     capture    start                                                               end                                                                 stages data_ps
==== ======== ========== ========== =================================================================== =================================================================== ====== =======
1    22.3     clk_sample clk_sample ``g_subfilter[10].u_subfilter.g_tap[0].real_by_imag[0]$_DFF_P_/QN`` ``g_subfilter[10].u_subfilter.g_tap[0].sum_imag[15]$_DFF_P_/D``     27     810.1
2    23.3     clk_sample clk_sample ``u_postadd.history_u1[0][0][3]$_DFF_P_/QN``                        ``u_postadd.group_out[0][0][1][17]$_DFF_P_/D``                      26     812.2
3    25.2     clk_sample clk_sample ``u_preadd.g_subfilter[14].g_part[0].input_word[1]$_DFF_P_/QN``     ``g_subfilter[14].u_subfilter.g_tap[0].real_by_imag[14]$_DFF_P_/D`` 21     821.3
4    25.2     clk_sample clk_sample ``g_subfilter[3].u_subfilter.g_tap[1].real_by_imag[0]$_DFF_P_/QN``  ``g_subfilter[3].u_subfilter.g_tap[1].sum_imag[14]$_DFF_P_/D``      25     808.7
5    25.2     clk_sample clk_sample ``u_tap_combiner.active[172]$_SDFF_PP0_/QN``                        ``g_subfilter[6].u_subfilter.g_tap[1].imag_by_real[12]$_DFF_P_/D``  15     804.4
==== ======== ========== ========== =================================================================== =================================================================== ====== =======

cdeq_stream_eco3 func hold FF, five worst paths (ps):

==== ======== ========== ========== ================ ============================================= ====== =======
rank slack_ps launch     capture    start            end                                           stages data_ps
==== ======== ========== ========== ================ ============================================= ====== =======
1    6.3      clk_sample clk_sample ``scan_in[6]``   ``u_tap_combiner.raw_high[44]$_DFF_P_/SI``    2      35.9
2    8.8      clk_sample clk_sample ``tap_set[2]``   ``u_tap_combiner.set_address[2]$_DFFE_PP_/D`` 3      43.6
3    9.0      clk_sample clk_sample ``din_data[62]`` ``u_input_reg.word_data[32]$_SDFF_PP0_/D``    2      40.4
4    9.3      clk_sample clk_sample ``din_data[48]`` ``u_input_reg.word_data[12]$_SDFF_PP0_/D``    2      39.8
5    9.6      clk_sample clk_sample ``tap_set[4]``   ``u_tap_combiner.set_address[4]$_DFFE_PP_/D`` 3      44.5
==== ======== ========== ========== ================ ============================================= ====== =======

cdeq_stream_eco3 shift setup SS, five worst paths (ps):

==== ======== ========= ========= ========= ============================================= ====== =======
rank slack_ps launch    capture   start     end                                           stages data_ps
==== ======== ========= ========= ========= ============================================= ====== =======
1    140.3    clk_shift clk_shift ``rst_n`` ``u_tap_combiner.active[343]$_SDFF_PP0_/D``   8      381.5
2    140.5    clk_shift clk_shift ``rst_n`` ``u_tap_combiner.set_address[0]$_DFFE_PP_/D`` 11     381.7
3    140.6    clk_shift clk_shift ``rst_n`` ``u_tap_combiner.active[279]$_SDFF_PP0_/D``   8      384.5
4    140.9    clk_shift clk_shift ``rst_n`` ``u_tap_combiner.set_address[1]$_DFFE_PP_/D`` 11     381.2
5    141.7    clk_shift clk_shift ``rst_n`` ``u_tap_combiner.u_gate_active.u_icg/ENA``    7      224.7
==== ======== ========= ========= ========= ============================================= ====== =======

cdeq_stream_eco3 shift hold FF, five worst paths (ps):

==== ======== ========= ========= ================ ============================================= ====== =======
rank slack_ps launch    capture   start            end                                           stages data_ps
==== ======== ========= ========= ================ ============================================= ====== =======
1    6.3      clk_shift clk_shift ``scan_in[6]``   ``u_tap_combiner.raw_high[44]$_DFF_P_/SI``    2      35.9
2    8.8      clk_shift clk_shift ``tap_set[2]``   ``u_tap_combiner.set_address[2]$_DFFE_PP_/D`` 3      43.6
3    9.0      clk_shift clk_shift ``din_data[62]`` ``u_input_reg.word_data[32]$_SDFF_PP0_/D``    2      40.4
4    9.3      clk_shift clk_shift ``din_data[48]`` ``u_input_reg.word_data[12]$_SDFF_PP0_/D``    2      39.8
5    9.6      clk_shift clk_shift ``tap_set[4]``   ``u_tap_combiner.set_address[4]$_DFFE_PP_/D`` 3      44.5
==== ======== ========= ========= ================ ============================================= ====== =======

rishi_cdeq_eco3 capture setup SS, five worst paths (ps):

==== ======== ========== ========== =============== ========================= ====== =======
rank slack_ps launch     capture    start           end                       stages data_ps
==== ======== ========== ========== =============== ========================= ====== =======
1    35.3     clk_sample clk_sample ``scan_in[60]`` ``u_stream3/scan_in[12]`` 8      279.1
2    35.5     clk_sample clk_sample ``scan_in[46]`` ``u_stream2/scan_in[14]`` 5      265.4
3    37.4     clk_sample clk_sample ``scan_in[63]`` ``u_stream3/scan_in[15]`` 5      282.3
4    38.4     clk_sample clk_sample ``scan_in[56]`` ``u_stream3/scan_in[8]``  7      330.9
5    38.7     clk_sample clk_sample ``scan_in[27]`` ``u_stream1/scan_in[11]`` 5      273.5
==== ======== ========== ========== =============== ========================= ====== =======

rishi_cdeq_eco3 capture hold FF, five worst paths (ps):

==== ======== ========== ========== ===================================================== ========================================= ====== =======
rank slack_ps launch     capture    start                                                 end                                       stages data_ps
==== ======== ========== ========== ===================================================== ========================================= ====== =======
1    7.3      clk_sample clk_sample ``u_eq_port1.stage_data[95]$_DFF_P_/QN``              ``u_eq_port2.stage_valid$_SDFF_PP0_/SI``  1      38.6
2    7.7      clk_sample clk_sample ``u_rx_port1.data_out[56]$_DFF_P_/QN``                ``u_rx_port1.data_out[55]$_DFF_P_/SI``    1      30.6
3    8.1      clk_sample clk_sample ``u_eq_port1.data_out[86]$_SDFF_PP0_/QN``             ``u_eq_port2.valid_out$_SDFF_PP0_/SI``    1      39.7
4    8.4      clk_sample clk_sample ``u_tap_library.library_word[1][30]$_SDFFE_PP0P_/QN`` ``u_tap_library.u_sram1.u_ram/wd_in[62]`` 3      84.7
5    8.6      clk_sample clk_sample ``u_tap_library.library_word[2][1]$_SDFFE_PP0P_/QN``  ``u_tap_library.u_sram1.u_ram/wd_in[65]`` 3      82.2
==== ======== ========== ========== ===================================================== ========================================= ====== =======

rishi_cdeq_eco3 func setup SS, five worst paths (ps):

==== ======== ========== ========== =============== ========================= ====== =======
rank slack_ps launch     capture    start           end                       stages data_ps
==== ======== ========== ========== =============== ========================= ====== =======
1    35.3     clk_sample clk_sample ``scan_in[60]`` ``u_stream3/scan_in[12]`` 8      279.1
2    35.5     clk_sample clk_sample ``scan_in[46]`` ``u_stream2/scan_in[14]`` 5      265.4
3    37.4     clk_sample clk_sample ``scan_in[63]`` ``u_stream3/scan_in[15]`` 5      282.3
4    38.4     clk_sample clk_sample ``scan_in[56]`` ``u_stream3/scan_in[8]``  7      330.9
5    38.7     clk_sample clk_sample ``scan_in[27]`` ``u_stream1/scan_in[11]`` 5      273.5
==== ======== ========== ========== =============== ========================= ====== =======

rishi_cdeq_eco3 func hold FF, five worst paths (ps):

==== ======== ========== ========== ===================================================== ========================================= ====== =======
rank slack_ps launch     capture    start                                                 end                                       stages data_ps
==== ======== ========== ========== ===================================================== ========================================= ====== =======
1    7.3      clk_sample clk_sample ``u_eq_port1.stage_data[95]$_DFF_P_/QN``              ``u_eq_port2.stage_valid$_SDFF_PP0_/SI``  1      38.6
2    7.7      clk_sample clk_sample ``u_rx_port1.data_out[56]$_DFF_P_/QN``                ``u_rx_port1.data_out[55]$_DFF_P_/SI``    1      30.6
3    8.1      clk_sample clk_sample ``u_eq_port1.data_out[86]$_SDFF_PP0_/QN``             ``u_eq_port2.valid_out$_SDFF_PP0_/SI``    1      39.7
4    8.4      clk_sample clk_sample ``u_tap_library.library_word[1][30]$_SDFFE_PP0P_/QN`` ``u_tap_library.u_sram1.u_ram/wd_in[62]`` 3      84.7
5    8.6      clk_sample clk_sample ``u_tap_library.library_word[2][1]$_SDFFE_PP0P_/QN``  ``u_tap_library.u_sram1.u_ram/wd_in[65]`` 3      82.2
==== ======== ========== ========== ===================================================== ========================================= ====== =======

rishi_cdeq_eco3 shift setup SS, five worst paths (ps):

==== ======== ====== ========== ============= ======================================================= ====== =======
rank slack_ps launch capture    start         end                                                     stages data_ps
==== ======== ====== ========== ============= ======================================================= ====== =======
1    45.0     none   clk_sample ``test_mode`` ``u_shift_clock.sample_wait[3]$_DFFE_PN1P_/SETN``       41     962.9
2    45.3     none   clk_sample ``test_mode`` ``u_shift_clock.sample_wait[0]$_DFFE_PN1P_/SETN``       41     962.5
3    57.9     none   clk_sample ``test_mode`` ``u_shift_clock.sample_scan_stage[0]$_DFF_PN0_/RESETN`` 41     962.9
4    57.9     none   clk_sample ``test_mode`` ``u_shift_clock.sample_wait[2]$_DFFE_PN0P_/RESETN``     41     962.9
5    58.1     none   clk_sample ``test_mode`` ``u_shift_clock.sample_scan_stage[1]$_DFF_PN0_/RESETN`` 41     962.7
==== ======== ====== ========== ============= ======================================================= ====== =======

rishi_cdeq_eco3 shift hold FF, five worst paths (ps):

==== ======== ========== ========== ===================================================== ========================================= ====== =======
rank slack_ps launch     capture    start                                                 end                                       stages data_ps
==== ======== ========== ========== ===================================================== ========================================= ====== =======
1    7.3      clk_shift0 clk_shift0 ``u_eq_port1.stage_data[95]$_DFF_P_/QN``              ``u_eq_port2.stage_valid$_SDFF_PP0_/SI``  1      38.6
2    7.7      clk_shift0 clk_shift0 ``u_rx_port1.data_out[56]$_DFF_P_/QN``                ``u_rx_port1.data_out[55]$_DFF_P_/SI``    1      30.5
3    8.1      clk_shift0 clk_shift0 ``u_eq_port1.data_out[86]$_SDFF_PP0_/QN``             ``u_eq_port2.valid_out$_SDFF_PP0_/SI``    1      39.8
4    8.4      clk_shift0 clk_shift0 ``u_tap_library.library_word[1][30]$_SDFFE_PP0P_/QN`` ``u_tap_library.u_sram1.u_ram/wd_in[62]`` 3      84.7
5    8.6      clk_shift0 clk_shift0 ``u_tap_library.library_word[2][1]$_SDFFE_PP0P_/QN``  ``u_tap_library.u_sram1.u_ram/wd_in[65]`` 3      82.3
==== ======== ========== ========== ===================================================== ========================================= ====== =======

exit 0
flat func setup SS, five worst paths (ps):

==== ======== ========== ========== ============================================================================= ========================================================================= ====== =======
rank slack_ps launch     capture    start                                                                         end                                                                       stages data_ps
==== ======== ========== ========== ============================================================================= ========================================================================= ====== =======
1    22.3     clk_sample clk_sample ``u_stream0/g_subfilter[10].u_subfilter.g_tap[0].real_by_imag[0]$_DFF_P_/QN`` ``u_stream0/g_subfilter[10].u_subfilter.g_tap[0].sum_imag[15]$_DFF_P_/D`` 27     810.1
2    22.3     clk_sample clk_sample ``u_stream1/g_subfilter[10].u_subfilter.g_tap[0].real_by_imag[0]$_DFF_P_/QN`` ``u_stream1/g_subfilter[10].u_subfilter.g_tap[0].sum_imag[15]$_DFF_P_/D`` 27     810.0
3    22.3     clk_sample clk_sample ``u_stream2/g_subfilter[10].u_subfilter.g_tap[0].real_by_imag[0]$_DFF_P_/QN`` ``u_stream2/g_subfilter[10].u_subfilter.g_tap[0].sum_imag[15]$_DFF_P_/D`` 27     810.1
4    22.3     clk_sample clk_sample ``u_stream3/g_subfilter[10].u_subfilter.g_tap[0].real_by_imag[0]$_DFF_P_/QN`` ``u_stream3/g_subfilter[10].u_subfilter.g_tap[0].sum_imag[15]$_DFF_P_/D`` 27     810.1
5    23.5     clk_sample clk_sample ``u_stream3/u_postadd.history_u1[0][0][3]$_DFF_P_/QN``                        ``u_stream3/u_postadd.group_out[0][0][1][17]$_DFF_P_/D``                  26     812.3
==== ======== ========== ========== ============================================================================= ========================================================================= ====== =======

flat func hold FF, five worst paths (ps):

==== ======== ========== ========== ===================================================== ========================================= ====== =======
rank slack_ps launch     capture    start                                                 end                                       stages data_ps
==== ======== ========== ========== ===================================================== ========================================= ====== =======
1    7.3      clk_sample clk_sample ``u_eq_port1.stage_data[95]$_DFF_P_/QN``              ``u_eq_port2.stage_valid$_SDFF_PP0_/SI``  1      38.6
2    7.7      clk_sample clk_sample ``u_rx_port1.data_out[56]$_DFF_P_/QN``                ``u_rx_port1.data_out[55]$_DFF_P_/SI``    1      30.6
3    8.1      clk_sample clk_sample ``u_eq_port1.data_out[86]$_SDFF_PP0_/QN``             ``u_eq_port2.valid_out$_SDFF_PP0_/SI``    1      39.7
4    8.4      clk_sample clk_sample ``u_tap_library.library_word[1][30]$_SDFFE_PP0P_/QN`` ``u_tap_library.u_sram1.u_ram/wd_in[62]`` 3      84.7
5    8.6      clk_sample clk_sample ``u_tap_library.library_word[2][1]$_SDFFE_PP0P_/QN``  ``u_tap_library.u_sram1.u_ram/wd_in[65]`` 3      82.2
==== ======== ========== ========== ===================================================== ========================================= ====== =======

flat shift setup SS, five worst paths (ps):

==== ======== ====== ========== ============= ======================================================= ====== =======
rank slack_ps launch capture    start         end                                                     stages data_ps
==== ======== ====== ========== ============= ======================================================= ====== =======
1    45.0     none   clk_sample ``test_mode`` ``u_shift_clock.sample_wait[3]$_DFFE_PN1P_/SETN``       41     962.9
2    45.3     none   clk_sample ``test_mode`` ``u_shift_clock.sample_wait[0]$_DFFE_PN1P_/SETN``       41     962.5
3    57.9     none   clk_sample ``test_mode`` ``u_shift_clock.sample_scan_stage[0]$_DFF_PN0_/RESETN`` 41     962.9
4    57.9     none   clk_sample ``test_mode`` ``u_shift_clock.sample_wait[2]$_DFFE_PN0P_/RESETN``     41     962.9
5    58.1     none   clk_sample ``test_mode`` ``u_shift_clock.sample_scan_stage[1]$_DFF_PN0_/RESETN`` 41     962.7
==== ======== ====== ========== ============= ======================================================= ====== =======

flat shift hold FF, five worst paths (ps):

==== ======== ========== ========== ===================================================== ========================================= ====== =======
rank slack_ps launch     capture    start                                                 end                                       stages data_ps
==== ======== ========== ========== ===================================================== ========================================= ====== =======
1    7.3      clk_shift0 clk_shift0 ``u_eq_port1.stage_data[95]$_DFF_P_/QN``              ``u_eq_port2.stage_valid$_SDFF_PP0_/SI``  1      38.6
2    7.7      clk_shift0 clk_shift0 ``u_rx_port1.data_out[56]$_DFF_P_/QN``                ``u_rx_port1.data_out[55]$_DFF_P_/SI``    1      30.5
3    8.1      clk_shift0 clk_shift0 ``u_eq_port1.data_out[86]$_SDFF_PP0_/QN``             ``u_eq_port2.valid_out$_SDFF_PP0_/SI``    1      39.8
4    8.4      clk_shift0 clk_shift0 ``u_tap_library.library_word[1][30]$_SDFFE_PP0P_/QN`` ``u_tap_library.u_sram1.u_ram/wd_in[62]`` 3      84.7
5    8.6      clk_shift0 clk_shift0 ``u_tap_library.library_word[2][1]$_SDFFE_PP0P_/QN``  ``u_tap_library.u_sram1.u_ram/wd_in[65]`` 3      82.3
==== ======== ========== ========== ===================================================== ========================================= ====== =======

flat capture setup SS, five worst paths (ps):

==== ======== ========== ========== ============================================================================= ========================================================================= ====== =======
rank slack_ps launch     capture    start                                                                         end                                                                       stages data_ps
==== ======== ========== ========== ============================================================================= ========================================================================= ====== =======
1    22.3     clk_sample clk_sample ``u_stream0/g_subfilter[10].u_subfilter.g_tap[0].real_by_imag[0]$_DFF_P_/QN`` ``u_stream0/g_subfilter[10].u_subfilter.g_tap[0].sum_imag[15]$_DFF_P_/D`` 27     810.1
2    22.3     clk_sample clk_sample ``u_stream1/g_subfilter[10].u_subfilter.g_tap[0].real_by_imag[0]$_DFF_P_/QN`` ``u_stream1/g_subfilter[10].u_subfilter.g_tap[0].sum_imag[15]$_DFF_P_/D`` 27     810.0
3    22.3     clk_sample clk_sample ``u_stream2/g_subfilter[10].u_subfilter.g_tap[0].real_by_imag[0]$_DFF_P_/QN`` ``u_stream2/g_subfilter[10].u_subfilter.g_tap[0].sum_imag[15]$_DFF_P_/D`` 27     810.1
4    22.3     clk_sample clk_sample ``u_stream3/g_subfilter[10].u_subfilter.g_tap[0].real_by_imag[0]$_DFF_P_/QN`` ``u_stream3/g_subfilter[10].u_subfilter.g_tap[0].sum_imag[15]$_DFF_P_/D`` 27     810.1
5    23.5     clk_sample clk_sample ``u_stream3/u_postadd.history_u1[0][0][3]$_DFF_P_/QN``                        ``u_stream3/u_postadd.group_out[0][0][1][17]$_DFF_P_/D``                  26     812.3
==== ======== ========== ========== ============================================================================= ========================================================================= ====== =======

flat capture hold FF, five worst paths (ps):

==== ======== ========== ========== ===================================================== ========================================= ====== =======
rank slack_ps launch     capture    start                                                 end                                       stages data_ps
==== ======== ========== ========== ===================================================== ========================================= ====== =======
1    7.3      clk_sample clk_sample ``u_eq_port1.stage_data[95]$_DFF_P_/QN``              ``u_eq_port2.stage_valid$_SDFF_PP0_/SI``  1      38.6
2    7.7      clk_sample clk_sample ``u_rx_port1.data_out[56]$_DFF_P_/QN``                ``u_rx_port1.data_out[55]$_DFF_P_/SI``    1      30.6
3    8.1      clk_sample clk_sample ``u_eq_port1.data_out[86]$_SDFF_PP0_/QN``             ``u_eq_port2.valid_out$_SDFF_PP0_/SI``    1      39.7
4    8.4      clk_sample clk_sample ``u_tap_library.library_word[1][30]$_SDFFE_PP0P_/QN`` ``u_tap_library.u_sram1.u_ram/wd_in[62]`` 3      84.7
5    8.6      clk_sample clk_sample ``u_tap_library.library_word[2][1]$_SDFFE_PP0P_/QN``  ``u_tap_library.u_sram1.u_ram/wd_in[65]`` 3      82.2
==== ======== ========== ========== ===================================================== ========================================= ====== =======

