==================================================
r20, r21: both levels signed off on the stock flow
==================================================

Both runs are ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout
with an empty build folder, on the stock flow with the project's hooks
(runs r19a and r19b), the derived port hold margin, the top's hold repair
on placement and extracted wires only, and the shift IR activity from the
scan shift simulation. As in run r18b, the lock check had nothing to
compare in the separate checkout; ``signoff lock`` in the project passes.

r20: commit 5f381c1
===================

The partition left out the stock wire-length pass of detailed placement,
which the flow's own report had favoured by 8.8 ps (run r19b). Both
levels were signed off, but sign-off read the partition's setup at
+17.2 ps, 5.0 ps below run r19a with the pass, and the top's at +13.6 ps:

::

   SIGNOFF PASS cdeq_stream: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rishi_cdeq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   1     13.6      clk_sample  clk_sample  scan_in[18]  u_stream1/scan_in[2]   6       357.7

The top's worst path runs from ``scan_in[18]`` into partition 1 in the
functional mode, through three HB3 delay cells (255 ps) that the shift
mode asks for. Without the pass the partition's fast view asked 90 ps of
hold at ``scan_in[2]``, against 74 ps with it (54 ps in run r18b), and the
top pads that hold on a path that the functional mode times against
320 ps. Flat timing read +0.3 ps of setup on the same path. The
partition keeps the pass from commit cd803fa, and run r20 was not
recorded further.

r21: commit cd803fa
===================

Both levels were signed off, and every own check passed:

::

   SIGNOFF PASS cdeq_stream: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rishi_cdeq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. image:: r21_stream.png

The run took 72 minutes. The derived port hold margin came out at
0 ps, since partition 0's registers arrive after the top's own in shift:

::

   port hold margin ff_shift: 2284 top registers at 270.1 ps, u_stream0/clk 6223 registers at 162.0 + 114.5 = 276.5 ps; flat mean 274.8 ps, moved +4.7 ps
   eco: 190 cells added, 380 nets routed again

1 Before and after the stock flow
=================================

The worst slack of each mode and corner is listed in the following table,
for run r18b (own-sequence flow, commit 59d0b73) and run r21 (stock flow),
in ps.

=========== ======= ====== ============ ============ ============ ============
Level       Mode    Corner Setup r18b   Setup r21    Hold r18b    Hold r21
=========== ======= ====== ============ ============ ============ ============
cdeq_stream func    SS     +27.6        +22.2        +26.6        +22.1
cdeq_stream func    TT     +145.6       +137.1       +16.8        +11.2
cdeq_stream func    FF     +181.3       +175.4       +9.9         +6.6
cdeq_stream shift   SS     +148.8       +140.1       +26.6        +22.1
cdeq_stream shift   TT     +273.3       +262.0       +16.8        +11.2
cdeq_stream shift   FF     +341.9       +329.0       +9.9         +6.6
cdeq_stream capture SS     +27.6        +22.2        +26.6        +22.1
cdeq_stream capture TT     +145.6       +137.1       +16.8        +11.2
cdeq_stream capture FF     +181.3       +175.4       +9.9         +6.6
rishi_cdeq  func    SS     +51.5        +49.8        +30.4        +31.2
rishi_cdeq  func    TT     +195.9       +185.7       +16.3        +15.8
rishi_cdeq  func    FF     +260.6       +240.9       +6.5         +6.0
rishi_cdeq  shift   SS     +248.2       +135.4       +30.4        +31.2
rishi_cdeq  shift   TT     +392.3       +357.0       +16.3        +15.8
rishi_cdeq  shift   FF     +441.4       +470.6       +6.5         +6.0
rishi_cdeq  capture SS     +51.5        +49.8        +30.4        +31.2
rishi_cdeq  capture TT     +195.9       +185.7       +16.3        +15.8
rishi_cdeq  capture FF     +260.6       +240.9       +6.5         +6.0
=========== ======= ====== ============ ============ ============ ============

TNS is 0 in every mode and corner of both runs. The other figures are
listed in the following table. Hold cells are counted over all modes by
``make targets``, run time is that of the layout steps from the netlist to
the final database, without synthesis, GDS and views.

============================== ================ ================ ================ ================
Figure                         partition r18b   partition r21    top r18b         top r21
============================== ================ ================ ================ ================
hold cells, share of area      1.43%            2.06%            6.10%            5.42%
SLVT share                     10.38%           10.14%           3.17%            5.66%
wire length                    170,634 um       170,438 um       154,222 um       157,068 um
router violations              0                0                0                0
static IR, workload            0.17%            0.18%            0.32%            0.32%
layout run time                51 s             65 s             101 s            124 s
============================== ================ ================ ================ ================

The stock flow runs each step in a session of its own with the stock
reports, which takes longer than the own-sequence flow did. The
partition's setup at SS fell by 5.4 ps and its hold at FF by 3.3 ps; its
worst setup path is a carry chain of the subfilters as before, and its
hold cells rose from 848 to 1,307. The top's setup fell by 1.7 ps on the
same class of path, and its hold cells fell by 0.68 points of its cell
area with the repair on global routes gone (run r19b).

2 Worst paths
=============

The five worst setup paths at SS and hold paths at FF of each level and
mode are listed in the following tables, from the sign-off reports of run
r21 (``python3 tests/worst_paths.py LEVEL --rst``). Capture gives the same
paths and slacks as func at both levels and is left out. Stages count the
cells of the data path, and the data time runs from the launch clock edge.

The five worst setup paths of cdeq_stream in func at SS are listed in the following table.

==== ======== ========== ========== =================================================================== =================================================================== ====== =======
rank slack_ps launch     capture    start                                                               end                                                                 stages data_ps
==== ======== ========== ========== =================================================================== =================================================================== ====== =======
1    22.2     clk_sample clk_sample ``g_subfilter[10].u_subfilter.g_tap[0].real_by_imag[0]$_DFF_P_/QN`` ``g_subfilter[10].u_subfilter.g_tap[0].sum_imag[15]$_DFF_P_/D``     27     810.1
2    22.6     clk_sample clk_sample ``u_postadd.history_u1[0][0][3]$_DFF_P_/QN``                        ``u_postadd.group_out[0][0][1][17]$_DFF_P_/D``                      26     812.7
3    31.3     clk_sample clk_sample ``g_subfilter[4].u_subfilter.g_tap[0].real_by_imag[0]$_DFF_P_/QN``  ``g_subfilter[4].u_subfilter.g_tap[0].sum_imag[15]$_DFF_P_/D``      28     812.3
4    31.5     clk_sample clk_sample ``u_preadd.g_subfilter[11].g_part[1].input_word[3]$_DFF_P_/QN``     ``g_subfilter[11].u_subfilter.g_tap[0].imag_by_imag[16]$_DFF_P_/D`` 26     826.5
5    32.2     clk_sample clk_sample ``u_preadd.g_subfilter[0].g_part[0].input_word[1]$_DFF_P_/QN``      ``g_subfilter[0].u_subfilter.g_tap[0].real_by_real[12]$_DFF_P_/D``  18     802.1
==== ======== ========== ========== =================================================================== =================================================================== ====== =======

The five worst hold paths of cdeq_stream in func at FF are listed in the following table.

==== ======== ========== ========== =============================================================== =================================================================== ====== =======
rank slack_ps launch     capture    start                                                           end                                                                 stages data_ps
==== ======== ========== ========== =============================================================== =================================================================== ====== =======
1    6.6      clk_sample clk_sample ``scan_in[6]``                                                  ``u_tap_combiner.raw_high[44]$_DFF_P_/SI``                          2      36.0
2    9.0      clk_sample clk_sample ``g_subfilter[10].u_subfilter.g_tap[0].sum_imag[6]$_DFF_P_/QN`` ``g_subfilter[10].u_subfilter.g_tap[0].real_by_imag[6]$_DFF_P_/SI`` 1      31.1
3    9.1      clk_sample clk_sample ``tap_set[2]``                                                  ``u_tap_combiner.set_address[2]$_DFFE_PP_/D``                       3      43.7
4    9.3      clk_sample clk_sample ``din_data[62]``                                                ``u_input_reg.word_data[32]$_SDFF_PP0_/D``                          2      40.3
5    9.5      clk_sample clk_sample ``din_data[48]``                                                ``u_input_reg.word_data[12]$_SDFF_PP0_/D``                          2      39.9
==== ======== ========== ========== =============================================================== =================================================================== ====== =======

The five worst setup paths of cdeq_stream in shift at SS are listed in the following table.

==== ======== ========= ========= ========= ============================================= ====== =======
rank slack_ps launch    capture   start     end                                           stages data_ps
==== ======== ========= ========= ========= ============================================= ====== =======
1    140.1    clk_shift clk_shift ``rst_n`` ``u_tap_combiner.set_address[0]$_DFFE_PP_/D`` 11     382.0
2    140.2    clk_shift clk_shift ``rst_n`` ``u_tap_combiner.set_address[1]$_DFFE_PP_/D`` 11     381.8
3    140.9    clk_shift clk_shift ``rst_n`` ``u_tap_combiner.u_gate_active.u_icg/ENA``    7      225.5
4    151.0    clk_shift clk_shift ``rst_n`` ``u_tap_combiner.set_address[5]$_DFFE_PP_/D`` 11     370.9
5    152.9    clk_shift clk_shift ``rst_n`` ``u_tap_combiner.set_address[3]$_DFFE_PP_/D`` 11     369.1
==== ======== ========= ========= ========= ============================================= ====== =======

The five worst hold paths of cdeq_stream in shift at FF are listed in the following table.

==== ======== ========= ========= =============================================================== =================================================================== ====== =======
rank slack_ps launch    capture   start                                                           end                                                                 stages data_ps
==== ======== ========= ========= =============================================================== =================================================================== ====== =======
1    6.6      clk_shift clk_shift ``scan_in[6]``                                                  ``u_tap_combiner.raw_high[44]$_DFF_P_/SI``                          2      36.0
2    9.0      clk_shift clk_shift ``g_subfilter[10].u_subfilter.g_tap[0].sum_imag[6]$_DFF_P_/QN`` ``g_subfilter[10].u_subfilter.g_tap[0].real_by_imag[6]$_DFF_P_/SI`` 1      31.1
3    9.1      clk_shift clk_shift ``tap_set[2]``                                                  ``u_tap_combiner.set_address[2]$_DFFE_PP_/D``                       3      43.7
4    9.3      clk_shift clk_shift ``din_data[62]``                                                ``u_input_reg.word_data[32]$_SDFF_PP0_/D``                          2      40.3
5    9.5      clk_shift clk_shift ``din_data[48]``                                                ``u_input_reg.word_data[12]$_SDFF_PP0_/D``                          2      39.9
==== ======== ========= ========= =============================================================== =================================================================== ====== =======

The five worst setup paths of rishi_cdeq in func at SS are listed in the following table.

==== ======== ========== ========== =============== ========================= ====== =======
rank slack_ps launch     capture    start           end                       stages data_ps
==== ======== ========== ========== =============== ========================= ====== =======
1    49.8     clk_sample clk_sample ``scan_in[27]`` ``u_stream1/scan_in[11]`` 5      262.8
2    54.2     clk_sample clk_sample ``scan_in[26]`` ``u_stream1/scan_in[10]`` 5      257.0
3    65.4     clk_sample clk_sample ``scan_in[53]`` ``u_stream3/scan_in[5]``  8      304.4
4    66.1     clk_sample clk_sample ``scan_in[25]`` ``u_stream1/scan_in[9]``  5      258.9
5    68.2     clk_sample clk_sample ``scan_in[42]`` ``u_stream2/scan_in[10]`` 5      228.9
==== ======== ========== ========== =============== ========================= ====== =======

The five worst hold paths of rishi_cdeq in func at FF are listed in the following table.

==== ======== ========== ========== ===================================================== ========================================== ====== =======
rank slack_ps launch     capture    start                                                 end                                        stages data_ps
==== ======== ========== ========== ===================================================== ========================================== ====== =======
1    6.0      clk_sample clk_sample ``u_eq_port1.stage_data[95]$_DFF_P_/QN``              ``u_eq_port2.stage_valid$_SDFF_PP0_/SI``   1      38.7
2    6.8      clk_sample clk_sample ``u_eq_port1.data_out[86]$_SDFF_PP0_/QN``             ``u_eq_port2.valid_out$_SDFF_PP0_/SI``     1      39.7
3    7.2      clk_sample clk_sample ``u_tap_library.library_word[2][29]$_SDFFE_PP0P_/QN`` ``u_tap_library.u_sram0.u_ram/wd_in[93]``  4      101.4
4    7.6      clk_sample clk_sample ``u_tap_library.library_word[3][30]$_SDFFE_PP0P_/QN`` ``u_tap_library.u_sram1.u_ram/wd_in[126]`` 3      79.6
5    7.6      clk_sample clk_sample ``u_rx_port1.data_out[56]$_DFF_P_/QN``                ``u_rx_port1.data_out[55]$_DFF_P_/SI``     1      30.5
==== ======== ========== ========== ===================================================== ========================================== ====== =======

The five worst setup paths of rishi_cdeq in shift at SS are listed in the following table.

==== ======== ====== ========== ============= ======================================================= ====== =======
rank slack_ps launch capture    start         end                                                     stages data_ps
==== ======== ====== ========== ============= ======================================================= ====== =======
1    135.4    none   clk_sample ``test_mode`` ``u_shift_clock.sample_wait[3]$_DFFE_PN1P_/SETN``       39     872.5
2    135.7    none   clk_sample ``test_mode`` ``u_shift_clock.sample_wait[0]$_DFFE_PN1P_/SETN``       39     872.1
3    144.6    none   clk_sample ``test_mode`` ``u_shift_clock.sample_capture$_DFF_PN0_/RESETN``       39     872.1
4    148.3    none   clk_sample ``test_mode`` ``u_shift_clock.sample_scan_stage[0]$_DFF_PN0_/RESETN`` 39     872.5
5    148.3    none   clk_sample ``test_mode`` ``u_shift_clock.sample_wait[2]$_DFFE_PN0P_/RESETN``     39     872.5
==== ======== ====== ========== ============= ======================================================= ====== =======

The five worst hold paths of rishi_cdeq in shift at FF are listed in the following table.

==== ======== ========== ========== ===================================================== ========================================== ====== =======
rank slack_ps launch     capture    start                                                 end                                        stages data_ps
==== ======== ========== ========== ===================================================== ========================================== ====== =======
1    6.0      clk_shift0 clk_shift0 ``u_eq_port1.stage_data[95]$_DFF_P_/QN``              ``u_eq_port2.stage_valid$_SDFF_PP0_/SI``   1      38.6
2    6.8      clk_shift0 clk_shift0 ``u_eq_port1.data_out[86]$_SDFF_PP0_/QN``             ``u_eq_port2.valid_out$_SDFF_PP0_/SI``     1      39.7
3    7.2      clk_shift0 clk_shift0 ``u_tap_library.library_word[2][29]$_SDFFE_PP0P_/QN`` ``u_tap_library.u_sram0.u_ram/wd_in[93]``  4      101.3
4    7.6      clk_shift0 clk_shift0 ``u_tap_library.library_word[3][30]$_SDFFE_PP0P_/QN`` ``u_tap_library.u_sram1.u_ram/wd_in[126]`` 3      79.6
5    7.6      clk_shift0 clk_shift0 ``u_rx_port1.data_out[56]$_DFF_P_/QN``                ``u_rx_port1.data_out[55]$_DFF_P_/SI``     1      30.6
==== ======== ========== ========== ===================================================== ========================================== ====== =======

In the partition, every setup path of the functional mode is subfilter
arithmetic of 18 to 28 stages and about 800 ps of data: a product feeding
a tap sum, or the post-add network's group sums. Ripple carry chains and
product compression within one cycle limit them, and the RTL is frozen.
Next would be a setup repair that weights these groups, or more SLVT on
the chains, whose share is far below its limit. Hold is limited by the
10 ps margin of the repair behind the tree and on global routes, at the
scan input, shift and data-port ends, which sign-off reads 3.4 ps lower
on extracted wires; next would be a larger margin on global routes at
those ends alone. Shift setup (+140.1 ps) is ``rst_n`` into the tap
combiner's set address, well inside its period.

At the top, every functional setup path runs from a scan input into a
partition's scan input, timed against 320 ps in func. The shift mode asks
for hold at these pins, and the delay cells that pad it stand on the same
path. The budgets of partitions 1 to 3 in shift count from the
partition's clock pin, ahead of its registers by the partition's own
insertion, since the top cannot see those registers; counting them from
the registers' mean, as for ``clk_shift0``, would remove most of these
cells, and is the next step. Hold is limited by one-stage scan hops of
the output port registers' chains and by the library SRAMs' write data
(the typical-only SRAM model asks 50 ps of hold); the ECO keeps 8 ps on
the flow's extraction, and sign-off reads 2 ps less. Shift setup
(+135.4 ps) is ``test_mode`` into the capture generators' asynchronous
pins, bounded by 1 ns through its buffer tree.

3 Own checks
============

Every own check of ``make signoff`` passed on the layouts of run r21.

::

   func     SS          22.2        0.0      0      30.8        0.0      0        0         6    263s
   func     FF         244.0        0.0      0       6.0        0.0      0        0         6    253s
   shift    FF         470.6        0.0      0       6.0        0.0      0        0        16    253s
   PASS flat timing
   cdeq_stream  hold buffers   1,307 cells, 104.7 of 5,086.7 um2           2.06%   limit under 8%
   rishi_cdeq   hold buffers   1,171 cells, 86.0 of 1,585.4 um2            5.42%   limit under 8%
   PASS SLVT, hold-buffer, channel and pin-side targets; utilization not judged
   scan description rishi_cdeq: PASS, every chain leaves each clock-tree leaf once
   scan_sim rishi_cdeq: PASS
     shift power                                                        54.229
     VDD: 4.056 mV, 0.579% at 1.25 times shift power (limit 2.250%, 1.8% at shift power), met, ...
     VSS: 4.098 mV, 0.585% at 1.25 times shift power (limit 2.250%, 1.8% at shift power), met, ...
   SHIFT IR PASS

Flat timing of both levels as netlists on sign-off's parasitics met
every mode and every pair of shift phases, with TNS 0; its worst setup is
a subfilter path of the partition (+22.2 ps) and its worst hold that of
the top (+6.0 ps). The derived port hold margin of 0 ps thus held in flat
timing. In shift the partition draws 10.53 mW (7.53 mW of cells from the
simulated activity and both bank SRAMs at their 1.5 mW floor) and drops
0.15% VDD and 0.15% VSS at 1.25 times that; the top draws 54.23 mW (its
cells 4.12 mW, of which 0.71 mW for 274 cells behind the SRAMs and
partitions at one change of every pin a step, both library SRAMs at
their 4 mW floor, and four partitions at 10.53 mW) and drops 0.58% VDD
and 0.59% VSS. The scan chains are 16 of 388 to 389 flops in the
partition and 6 of 379 to 380 at the top, and each leaves every
clock-tree leaf once.

.. image:: r21_release.png
