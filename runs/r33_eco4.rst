==============================================================
r33: ECO 4, refused-command interrupt on the top's spare cells
==============================================================

ECO 4 connects a hand patch on the spare cells of release 1.3's routed
top (level ``rishi_cdeq_eco4``, start ``rishi_cdeq_eco3``): the flag
``IRQ_STATUS.CMD_REFUSED``, its enable, their read path and their term
in ``irq``. No cell is added, removed, moved or resized; only pins of
spares, two intercepted inputs (``u_loader.irq`` D and the A pins of
``_07406_``, which forms ``result_rdata[2]``'s D) and the scan inputs
behind two anchors change nets. The derivation stands in the
specification, section 15, and the stage's rule in the header of
``flow/rishi_cdeq_eco4/metal_eco.tcl``. The runs that decided it are the
stage at commit c87c1f0 and the level's sign-off at commit 5c05101 with
``--record`` after.

.. image:: r33_eco4.png

The picture (``flow/rishi_cdeq_eco4/picture.tcl``, cropped to the west
column) shows only the nets of the change list, and each used spare
inside an olive box: g05 at the top left, g18, g00 and g08 down the
column beside the library SRAMs.

1 The stage
===========

The stage's log lines:

::

   eco4: group g00 at (29.3, 54.1), 18.9 um from the interrupt flops
   eco4: group g05 at (2.1, 113.5), 68.8 um from the interrupt flops
   eco4: group g08 at (25.7, 15.3), 23.9 um from the interrupt flops
   eco4: group g18 at (34.9, 78.4), 9.2 um from the interrupt flops
   eco4: spare_g18_flop0 for status_n behind u_loader.irq_status\[1\]$_SDFF_PP0_ on clknet_leaf_8_clknet_region_west_07371, before u_loader.last_candidate\[4\]$_SDFFE_PP0P_, 10.9 um from it
   eco4: spare_g18_flop1 for enable_n behind u_loader.irq_enable\[0\]$_SDFFE_PP0P_ on clknet_leaf_8_clknet_region_west_07371, before u_loader.irq_status\[0\]$_SDFF_PP0_, 10.7 um from it
   eco4: u_loader.irq/D now on eco4_irq_next
   eco4: _07406_/A1 now on eco4_read_gate
   eco4: _07406_/A2 now on eco4_read_gate
   eco4: 54 nets on the change list
   eco4: round 0, 54 nets routed with 12341 held, 8 faults
   eco4: round 1, 41 nets routed with 12353 held, 0 faults
   eco4: 54 nets of the change list routed, 32 neighbours moved, 0 clock nets moved, 0 violations, 0 wiring faults

The stage takes 50 s. The change list (``results/6_final.changes.txt``)
holds 25 new nets (21 gate outputs, the two flops' QN nets, which are
also the splice nets, and the tie-high nets of g00 and g18) and 29
existing nets (13 tapped nets, three reset nets, three intercepted nets,
seven tie nets that lose loads, the loader's clock leaf, and the anchors'
scan enable and QN nets). The 23 used spares are listed in
``results/6_final.spares.txt`` and, marked, in the spare list of the
hand-off.

2 How it got there
==================

Four layouts were made before this one, each judged at sign-off's slack
and electrical checks:

- Every wire but the clock nets free: 729 nets rerouted against a goal
  of about 165, since the detailed router reworked every neighbour in
  the windows that the long new nets cross. Every other wire is now held,
  and the layout is then checked with all wires back on their nets; a
  neighbour within 0.1 um of a fault is freed and routed again.
- The set taken through three gates after ``result_error``'s D net: the
  flow's timing read 19.3 ps on that path. The AND of the address decode
  and the write now comes first, so the late net passes one MAJ and the
  OA21.
- The address bits 4 and 5 taken from their inverters: the top's worst
  path, ``request_address[5]`` to ``u_loader.tap_set[20]``, lost 3.1 ps at
  sign-off (+32.2 ps against +35.3 ps). They now come from an existing
  AND3 of both with ``request_valid`` (312 ps of slack).
- The enable flop's QN driving a 72 um wire: slew 0.327 ns at a spare
  NOR2 and 0.320 ns at the next scan input (limit 0.32 ns). The AND of
  status and enable now lies beside both flops, and a spare buffer of
  g18 drives the long wire.

3 Before and after
==================

Release 1.3's top (run r32, the same layout as r29) against the ECO 4
top, at sign-off and by the project's checks. Setup is at SS and hold at
FF unless named.

============================== =================== ===================
Figure                         release 1.3         release 1.4
============================== =================== ===================
cells of the top, placed       420,109             420,109
spares used                    0                   23 (21 gates, 2 flops)
spares unused (own checks)     273                 244
logic cells (own checks)       11,182              11,211
nets rerouted                  -                   86 (54 on the list)
setup, func and capture SS     +35.28 ps           +35.06 ps
setup, shift SS                +44.99 ps           +44.99 ps
setup, func FF                 +241.13 ps          +241.56 ps
hold, every mode SS            +32.44 ps           +32.45 ps
hold, every mode FF            +7.28 ps            +7.28 ps
leakage at TT                  0.26967 mW          0.26967 mW
power on the workload          126.804 mW          126.815 mW
static IR at workload          0.32%               0.32%
wire length                    167,944 um          169,191 um
SLVT share of top cells        2.8%                2.83%
hold cells, share of area      5.4%                5.36%
chain lengths                  379 to 389          379 to 389
============================== =================== ===================

The own checks count a spare as used once an output reaches a used
cell, so the six tie cells that feed the used gates (a MAJ or AO21 used
as an AND keeps one input on its tie-low net, and an XOR2 used as an
inverter takes the tie-high) leave the unused count with them: 29 cells.

The setup loss of 0.21 ps in func and capture is on ``scan_in[60]`` into
``u_stream3``, a path that the patch does not touch; its wires run beside
moved neighbours. No mode falls more than 1 ps at SS or FF.

4 Sign-off
==========

``signoff run signoff/rishi_cdeq_eco4.toml -j 4 --record`` at commit
5fdbf4b, on the partition views of run r32 (written before the views'
timer setting of commit 324dea3):

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 39 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 50 s
   PASS  design       14 of 14 items passed, 70 s
   PASS  placement    4 of 4 items passed, 82 s
   PASS  frozen       8 of 8 items passed, 99 s
   PASS  equiv        6 of 6 items passed, 255 s
   PASS  parasitics   3 of 3 items passed, 287 s
   PASS  electrical   19 of 19 items passed, 380 s
   PASS  corners      14 of 14 items passed, 381 s
   PASS  slack        63 of 63 items passed, 383 s
   PASS  crossings    12 of 12 items passed, 393 s
   PASS  grid         7 of 7 items passed, 415 s
   PASS  routing      6 of 6 items passed, 446 s
   PASS  exceptions   3 of 3 items passed, 606 s
   PASS  clocks       27 of 27 items passed, 607 s
   PASS  constrained  26 of 26 items passed, 607 s
   PASS  sdc          31 of 31 items passed, 609 s
   PASS  lvs          7 of 7 items passed, 615 s
   PASS  rtl          6 of 6 items passed, 647 s
   PASS  bench        17 of 17 items passed, 794 s
   PASS  power        4 of 4 items passed, 846 s
   PASS  macros       11 of 11 items passed, 849 s
   PASS  coverage     3 of 3 items passed, 859 s
   PASS  gatesim      24 of 24 items passed, 1052 s
   PASS  ir           2 of 2 items passed, 1053 s
   PASS  mutants      2 of 2 items passed, 2758 s
   PASS  drc          3 of 3 items passed, 2977 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        9 of 10 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN rishi_cdeq_eco4 (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, fault

Equivalence of the routed netlist with the synthesized patched RTL
(``equiv``) and with the RTL itself (``rtl``) pass, so the hand patch is
the RTL's function register by register. The one open item is the goal
``cells_added`` (2 against 0), which signoff/pending carries as a row
about the tool; ``make eco4-cells`` compares the cells of both DEFs:

::

   def cells: 420109 cells in rishi_cdeq.def, 420109 in rishi_cdeq.def
     added    0
     removed  0
     resized  0
     moved    0
   PASS def cells

Fed release 1.2's and release 1.3's top, the same script reports 273
cells added and 1,197 removed and fails. The goals' other figures:
cells removed, moved and resized 0, nets rerouted 86 (at most 162),
leakage 0.26967 mW (at most 0.2698) and power 126.815 mW (at most 126.99).

5 Own checks
============

On the ECO 4 top with the partition of release 1.3:

- ``make eco4-reset-sim``: PASS, no control output unknown after reset;
  ``irq`` is checked 1,066 times and is never unknown.
- ``make eco4-scan-sim``: PASS, 70 chains and 27,183 flops (two more than
  release 1.3), lengths 379 to 389, every chain through the spliced
  flops; the scan chain description reports every chain leaving each
  leaf once.
- ``make eco4-targets``: PASS, SLVT 2.83%, hold cells 5.36% of the top's
  cell area, channels 5.67 um, no pin on a wrong edge.
- ``make eco4-compat``: release 1.3's bench passes 12 of 12 runs on the
  ECO 4 RTL with exactly its three listed mismatches.
- ``make eco4-cells``: PASS (section 4).
- ``make eco4-shift-ir``: PASS, 0.581% on VDD and 0.587% on VSS at 1.25
  times shift power (limit 2.25%; release 1.3 0.581% and 0.586%); the
  partition 0.148% and 0.144% (limit 0.75%).
- ``make eco4-spread``: the spares left reach every logic cell within
  49.79 um of a group (reported, not judged; the four partly used groups
  still count as whole).
- ``make eco4-flat-timing``: PASS, both netlists with sign-off's wires,
  against release 1.3's flat figures of +22.3 ps setup and +7.3 ps hold:

::

   mode     corner     setup        TNS   fail      hold        TNS   fail  untimed  released    time
   func     SS          22.3        0.0      0      32.5        0.0      0        0         6    299s
   shift    SS          45.0        0.0      0      32.5        0.0      0        0        16    298s
   capture  SS          22.3        0.0      0      32.5        0.0      0        0         0    314s
   func     FF         243.3        0.0      0       7.3        0.0      0        0         6    298s
   shift    FF         442.3        0.0      0       7.3        0.0      0        0        16    257s
   capture  FF         243.3        0.0      0       7.3        0.0      0        0         0    261s

6 New paths
===========

The five worst setup and hold paths through the patch's spares in each
mode and corner, from flat timing (``make eco4-worst-paths``). The worst
new setup path, into the status flop at SS, keeps 86.8 ps; the worst new
hold paths are the scan inputs of the spliced flops and their followers
at FF, 33.2 to 36.7 ps.

func setup SS: 5 worst paths through listed cells of 5 reported, times in ps
==== ======== ========== ========== ============================================= ============================================== ====== ======= =========
rank slack_ps launch     capture    start                                         end                                            stages data_ps new_cells
==== ======== ========== ========== ============================================= ============================================== ====== ======= =========
1    86.8     clk_sample clk_sample ``u_loader.busy_status[3]$_DFF_P_/QN``        ``spare_g18_flop0/D``                          12     756.0   3
2    163.9    clk_sample clk_sample ``u_bridge.request_address[5]$_DFFE_PP_/QN``  ``u_bridge.result_rdata[2]$_DFFE_PP_/D``       9      646.6   4
3    167.9    clk_sample clk_sample ``u_sample_reset.domain_stage[1]$_DFF_P_/QN`` ``u_loader.irq$_SDFF_PP0_/D``                  15     668.4   1
4    219.1    clk_sample clk_sample ``u_bridge.request_address[5]$_DFFE_PP_/QN``  ``spare_g18_flop1/D``                          7      602.7   3
5    679.5    clk_sample clk_sample ``spare_g18_flop0/QN``                        ``u_loader.last_candidate[4]$_SDFFE_PP0P_/SI`` 1      145.9   1
==== ======== ========== ========== ============================================= ============================================== ====== ======= =========

func setup FF: 5 worst paths through listed cells of 5 reported, times in ps
==== ======== ========== ========== ============================================= ============================================== ====== ======= =========
rank slack_ps launch     capture    start                                         end                                            stages data_ps new_cells
==== ======== ========== ========== ============================================= ============================================== ====== ======= =========
1    477.9    clk_sample clk_sample ``u_loader.busy_status[3]$_DFF_P_/QN``        ``spare_g18_flop0/D``                          12     380.8   3
2    516.6    clk_sample clk_sample ``u_sample_reset.domain_stage[1]$_DFF_P_/QN`` ``u_loader.irq$_SDFF_PP0_/D``                  15     346.0   1
3    517.4    clk_sample clk_sample ``u_bridge.request_address[5]$_DFFE_PP_/QN``  ``u_bridge.result_rdata[2]$_DFFE_PP_/D``       9      323.7   4
4    552.5    clk_sample clk_sample ``u_sample_reset.domain_stage[1]$_DFF_P_/QN`` ``spare_g18_flop1/D``                          13     306.5   2
5    784.8    clk_sample clk_sample ``spare_g18_flop0/QN``                        ``u_loader.last_candidate[4]$_SDFFE_PP0P_/SI`` 1      71.9    1
==== ======== ========== ========== ============================================= ============================================== ====== ======= =========

func hold SS: 5 worst paths through listed cells of 5 reported, times in ps
==== ======== ========== ========== ========================================== ============================================== ====== ======= =========
rank slack_ps launch     capture    start                                      end                                            stages data_ps new_cells
==== ======== ========== ========== ========================================== ============================================== ====== ======= =========
1    81.2     clk_sample clk_sample ``spare_g18_flop1/QN``                     ``u_loader.irq_status[0]$_SDFF_PP0_/SI``       1      95.5    1
2    86.6     clk_sample clk_sample ``u_loader.irq_enable[0]$_SDFFE_PP0P_/QN`` ``spare_g18_flop1/SI``                         1      107.8   1
3    89.9     clk_sample clk_sample ``u_loader.irq_status[1]$_SDFF_PP0_/QN``   ``spare_g18_flop0/SI``                         1      111.3   1
4    104.4    clk_sample clk_sample ``spare_g18_flop0/QN``                     ``u_loader.last_candidate[4]$_SDFFE_PP0P_/SI`` 1      118.0   1
5    172.8    clk_sample clk_sample ``u_bridge.result_rdata[2]$_DFFE_PP_/QN``  ``u_bridge.result_rdata[2]$_DFFE_PP_/D``       4      187.9   1
==== ======== ========== ========== ========================================== ============================================== ====== ======= =========

func hold FF: 5 worst paths through listed cells of 5 reported, times in ps
==== ======== ========== ========== ========================================== ============================================== ====== ======= =========
rank slack_ps launch     capture    start                                      end                                            stages data_ps new_cells
==== ======== ========== ========== ========================================== ============================================== ====== ======= =========
1    33.2     clk_sample clk_sample ``u_loader.irq_enable[0]$_SDFFE_PP0P_/QN`` ``spare_g18_flop1/SI``                         1      50.9    1
2    35.2     clk_sample clk_sample ``u_loader.irq_status[1]$_SDFF_PP0_/QN``   ``spare_g18_flop0/SI``                         1      53.1    1
3    36.7     clk_sample clk_sample ``spare_g18_flop1/QN``                     ``u_loader.irq_status[0]$_SDFF_PP0_/SI``       1      49.7    1
4    50.1     clk_sample clk_sample ``spare_g18_flop0/QN``                     ``u_loader.last_candidate[4]$_SDFFE_PP0P_/SI`` 1      60.3    1
5    76.7     clk_sample clk_sample ``u_bridge.result_rdata[2]$_DFFE_PP_/QN``  ``u_bridge.result_rdata[2]$_DFFE_PP_/D``       4      91.3    1
==== ======== ========== ========== ========================================== ============================================== ====== ======= =========

shift setup SS: 5 worst paths through listed cells of 5 reported, times in ps
==== ======== ========== ========== ============================================= ============================================== ====== ======= =========
rank slack_ps launch     capture    start                                         end                                            stages data_ps new_cells
==== ======== ========== ========== ============================================= ============================================== ====== ======= =========
1    3177.8   clk_shift0 clk_shift0 ``u_loader.busy_status[3]$_DFF_P_/QN``        ``spare_g18_flop0/D``                          12     756.0   3
2    3254.9   clk_shift0 clk_shift0 ``u_bridge.request_address[5]$_DFFE_PP_/QN``  ``u_bridge.result_rdata[2]$_DFFE_PP_/D``       9      646.6   4
3    3258.9   clk_shift0 clk_shift0 ``u_sample_reset.domain_stage[1]$_DFF_P_/QN`` ``u_loader.irq$_SDFF_PP0_/D``                  15     668.4   1
4    3310.1   clk_shift0 clk_shift0 ``u_bridge.request_address[5]$_DFFE_PP_/QN``  ``spare_g18_flop1/D``                          7      602.7   3
5    3770.5   clk_shift0 clk_shift0 ``spare_g18_flop0/QN``                        ``u_loader.last_candidate[4]$_SDFFE_PP0P_/SI`` 1      145.9   1
==== ======== ========== ========== ============================================= ============================================== ====== ======= =========

shift setup FF: 5 worst paths through listed cells of 5 reported, times in ps
==== ======== ========== ========== ============================================= ============================================== ====== ======= =========
rank slack_ps launch     capture    start                                         end                                            stages data_ps new_cells
==== ======== ========== ========== ============================================= ============================================== ====== ======= =========
1    3568.9   clk_shift0 clk_shift0 ``u_loader.busy_status[3]$_DFF_P_/QN``        ``spare_g18_flop0/D``                          12     380.8   3
2    3607.6   clk_shift0 clk_shift0 ``u_sample_reset.domain_stage[1]$_DFF_P_/QN`` ``u_loader.irq$_SDFF_PP0_/D``                  15     346.0   1
3    3608.4   clk_shift0 clk_shift0 ``u_bridge.request_address[5]$_DFFE_PP_/QN``  ``u_bridge.result_rdata[2]$_DFFE_PP_/D``       9      323.8   4
4    3643.5   clk_shift0 clk_shift0 ``u_sample_reset.domain_stage[1]$_DFF_P_/QN`` ``spare_g18_flop1/D``                          13     306.5   2
5    3875.8   clk_shift0 clk_shift0 ``spare_g18_flop0/QN``                        ``u_loader.last_candidate[4]$_SDFFE_PP0P_/SI`` 1      71.9    1
==== ======== ========== ========== ============================================= ============================================== ====== ======= =========

shift hold SS: 5 worst paths through listed cells of 5 reported, times in ps
==== ======== ========== ========== ========================================== ============================================== ====== ======= =========
rank slack_ps launch     capture    start                                      end                                            stages data_ps new_cells
==== ======== ========== ========== ========================================== ============================================== ====== ======= =========
1    81.2     clk_shift0 clk_shift0 ``spare_g18_flop1/QN``                     ``u_loader.irq_status[0]$_SDFF_PP0_/SI``       1      95.6    1
2    86.6     clk_shift0 clk_shift0 ``u_loader.irq_enable[0]$_SDFFE_PP0P_/QN`` ``spare_g18_flop1/SI``                         1      107.7   1
3    89.9     clk_shift0 clk_shift0 ``u_loader.irq_status[1]$_SDFF_PP0_/QN``   ``spare_g18_flop0/SI``                         1      111.3   1
4    104.4    clk_shift0 clk_shift0 ``spare_g18_flop0/QN``                     ``u_loader.last_candidate[4]$_SDFFE_PP0P_/SI`` 1      118.1   1
5    172.8    clk_shift0 clk_shift0 ``u_bridge.result_rdata[2]$_DFFE_PP_/QN``  ``u_bridge.result_rdata[2]$_DFFE_PP_/D``       4      188.0   1
==== ======== ========== ========== ========================================== ============================================== ====== ======= =========

shift hold FF: 5 worst paths through listed cells of 5 reported, times in ps
==== ======== ========== ========== ========================================== ============================================== ====== ======= =========
rank slack_ps launch     capture    start                                      end                                            stages data_ps new_cells
==== ======== ========== ========== ========================================== ============================================== ====== ======= =========
1    33.2     clk_shift0 clk_shift0 ``u_loader.irq_enable[0]$_SDFFE_PP0P_/QN`` ``spare_g18_flop1/SI``                         1      51.0    1
2    35.2     clk_shift0 clk_shift0 ``u_loader.irq_status[1]$_SDFF_PP0_/QN``   ``spare_g18_flop0/SI``                         1      53.2    1
3    36.7     clk_shift0 clk_shift0 ``spare_g18_flop1/QN``                     ``u_loader.irq_status[0]$_SDFF_PP0_/SI``       1      49.7    1
4    50.1     clk_shift0 clk_shift0 ``spare_g18_flop0/QN``                     ``u_loader.last_candidate[4]$_SDFFE_PP0P_/SI`` 1      60.4    1
5    76.7     clk_shift0 clk_shift0 ``u_bridge.result_rdata[2]$_DFFE_PP_/QN``  ``u_bridge.result_rdata[2]$_DFFE_PP_/D``       4      91.3    1
==== ======== ========== ========== ========================================== ============================================== ====== ======= =========

capture setup SS: 5 worst paths through listed cells of 7 reported, times in ps
==== ======== ========== ========== ============================================= ============================================== ====== ======= =========
rank slack_ps launch     capture    start                                         end                                            stages data_ps new_cells
==== ======== ========== ========== ============================================= ============================================== ====== ======= =========
1    86.8     clk_sample clk_sample ``u_loader.busy_status[3]$_DFF_P_/QN``        ``spare_g18_flop0/D``                          12     756.0   3
2    163.9    clk_sample clk_sample ``u_bridge.request_address[5]$_DFFE_PP_/QN``  ``u_bridge.result_rdata[2]$_DFFE_PP_/D``       9      646.6   4
3    167.9    clk_sample clk_sample ``u_sample_reset.domain_stage[1]$_DFF_P_/QN`` ``u_loader.irq$_SDFF_PP0_/D``                  15     668.4   1
4    219.1    clk_sample clk_sample ``u_bridge.request_address[5]$_DFFE_PP_/QN``  ``spare_g18_flop1/D``                          7      602.7   3
5    679.5    clk_sample clk_sample ``spare_g18_flop0/QN``                        ``u_loader.last_candidate[4]$_SDFFE_PP0P_/SI`` 1      145.9   1
==== ======== ========== ========== ============================================= ============================================== ====== ======= =========

capture setup FF: 5 worst paths through listed cells of 7 reported, times in ps
==== ======== ========== ========== ============================================= ============================================== ====== ======= =========
rank slack_ps launch     capture    start                                         end                                            stages data_ps new_cells
==== ======== ========== ========== ============================================= ============================================== ====== ======= =========
1    477.9    clk_sample clk_sample ``u_loader.busy_status[3]$_DFF_P_/QN``        ``spare_g18_flop0/D``                          12     380.8   3
2    516.6    clk_sample clk_sample ``u_sample_reset.domain_stage[1]$_DFF_P_/QN`` ``u_loader.irq$_SDFF_PP0_/D``                  15     346.0   1
3    517.4    clk_sample clk_sample ``u_bridge.request_address[5]$_DFFE_PP_/QN``  ``u_bridge.result_rdata[2]$_DFFE_PP_/D``       9      323.7   4
4    552.5    clk_sample clk_sample ``u_sample_reset.domain_stage[1]$_DFF_P_/QN`` ``spare_g18_flop1/D``                          13     306.5   2
5    784.8    clk_sample clk_sample ``spare_g18_flop0/QN``                        ``u_loader.last_candidate[4]$_SDFFE_PP0P_/SI`` 1      71.9    1
==== ======== ========== ========== ============================================= ============================================== ====== ======= =========

capture hold SS: 5 worst paths through listed cells of 5 reported, times in ps
==== ======== ========== ========== ========================================== ============================================== ====== ======= =========
rank slack_ps launch     capture    start                                      end                                            stages data_ps new_cells
==== ======== ========== ========== ========================================== ============================================== ====== ======= =========
1    81.2     clk_sample clk_sample ``spare_g18_flop1/QN``                     ``u_loader.irq_status[0]$_SDFF_PP0_/SI``       1      95.5    1
2    86.6     clk_sample clk_sample ``u_loader.irq_enable[0]$_SDFFE_PP0P_/QN`` ``spare_g18_flop1/SI``                         1      107.8   1
3    89.9     clk_sample clk_sample ``u_loader.irq_status[1]$_SDFF_PP0_/QN``   ``spare_g18_flop0/SI``                         1      111.3   1
4    104.4    clk_sample clk_sample ``spare_g18_flop0/QN``                     ``u_loader.last_candidate[4]$_SDFFE_PP0P_/SI`` 1      118.0   1
5    172.8    clk_sample clk_sample ``u_bridge.result_rdata[2]$_DFFE_PP_/QN``  ``u_bridge.result_rdata[2]$_DFFE_PP_/D``       4      187.9   1
==== ======== ========== ========== ========================================== ============================================== ====== ======= =========

capture hold FF: 5 worst paths through listed cells of 5 reported, times in ps
==== ======== ========== ========== ========================================== ============================================== ====== ======= =========
rank slack_ps launch     capture    start                                      end                                            stages data_ps new_cells
==== ======== ========== ========== ========================================== ============================================== ====== ======= =========
1    33.2     clk_sample clk_sample ``u_loader.irq_enable[0]$_SDFFE_PP0P_/QN`` ``spare_g18_flop1/SI``                         1      50.9    1
2    35.2     clk_sample clk_sample ``u_loader.irq_status[1]$_SDFF_PP0_/QN``   ``spare_g18_flop0/SI``                         1      53.1    1
3    36.7     clk_sample clk_sample ``spare_g18_flop1/QN``                     ``u_loader.irq_status[0]$_SDFF_PP0_/SI``       1      49.7    1
4    50.1     clk_sample clk_sample ``spare_g18_flop0/QN``                     ``u_loader.last_candidate[4]$_SDFFE_PP0P_/SI`` 1      60.3    1
5    76.7     clk_sample clk_sample ``u_bridge.result_rdata[2]$_DFFE_PP_/QN``  ``u_bridge.result_rdata[2]$_DFFE_PP_/D``       4      91.3    1
==== ======== ========== ========== ========================================== ============================================== ====== ======= =========


7 Not checked or weak
=====================

- The stage holds every wire but the change list and frees a neighbour
  only at a fault; the router's own choice of neighbours is not tried.
- The view check of the partition runs on release 1.3's layouts (run
  r32) and in the release run, not on this run's views.
- The spread of the spares left is reported, not judged.

