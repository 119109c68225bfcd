=====================================
r24: release 1.1
=====================================

Release 1.1 is commit 97dfc72. It holds functional ECO 1 and the record of
run r23 in runs/signoff.csv, against which the release bars compare each
figure of the ECO level. From a clean checkout of that commit with an
empty build folder, ``make signoff SIGNOFF_ARGS=--release`` rebuilt the
partition and the top of release 1.0, made the ECO top from the routed
top, ran the sign-off of the three levels with the release bars, wrote
the hand-off set and ran the own checks. The run took 3 hours and 48
minutes. The builds and the three sign-off runs had ended after 1 hour
and 27 minutes, and the scan shift simulations of both tops took about
an hour of the rest. The target ended with an
error, from the hand-off SDC check alone (section 4):

::

   make[1]: *** [Makefile:91: handoff-sdc-check] Error 1
   make: *** [Makefile:264: signoff] Error 1

The base's final DEFs are those
of run r21, and the ECO top's that of run r23, byte for byte:

::

   e33ac5cd0d7cbf625f7929fc85735234  cdeq_stream/final/cdeq_stream.def  (r21, r22, r24)
   1095473874c573fcab35d9f3f80400d3  rishi_cdeq/final/rishi_cdeq.def    (r21, r22, r24)
   d17e6fd567966ec07f24930f8ad70312  rishi_cdeq_eco1/final/rishi_cdeq.def  (r23, r24)

1 Sign-off with the release bars
================================

The three levels passed every bar, the lock, the goals and the record
comparison among them:

::

   SIGNOFF PASS cdeq_stream: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rishi_cdeq: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  frozen       7 of 7 items passed, 168 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rishi_cdeq_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The ECO level's goals read 522 cells added (at most 640) and 1,709 nets
routed again (at most 2,037). Its bench passed 17 runs on the RTL and the
netlists, coverage reached 100% of lines and 99.6% of branches, and
mutants 96.7% (29 of 30) and 100% of control. The survivor is the
shadow-set clock gate's test enable in the partition, as in release 1.0.
signoff/pending holds the two rows of own checks named below, which the
sign-off command does not judge.

2 Own checks
============

Every own check that ``make signoff`` runs passed but the hand-off SDC
check (section 4). The checks of the top of release 1.0 give the figures
of run r22 again. Those of the ECO top are listed in the following table,
beside the base top's. Slack is in ps, worst setup / worst hold, with TNS
0, no failing and no untimed endpoint in every session.

==================================== ======================== ========================
Check                                base top                 ECO top
==================================== ======================== ========================
flat timing func, capture SS         +22.2 / +30.8            +22.2 / +30.8
flat timing shift SS                 +135.4 / +30.8           +113.0 / +30.8
flat timing func, capture FF         +244.0 / +6.0            +243.4 / +7.3
flat timing shift FF                 +470.6 / +6.0            +465.0 / +7.3
worst shift-phase pair, SS setup     n/a                      +246.4 (clk_shift0 to 1)
worst shift-phase pair, SS hold      n/a                      +1,004.7 (clk_shift1 to 0)
scan shift simulation                PASS, 70 chains          PASS, 70 chains
top chain lengths                    379 to 380               379 to 388
reset simulation, RTL and netlists   PASS, 6 runs             PASS, 6 runs
SLVT share                           5.66%                    6.78%
hold cells, all modes                5.42%                    5.37%
channels, pin sides                  5.67 um, none wrong      5.67 um, none wrong
shift IR at 1.25 times shift power   0.579% VDD, 0.585% VSS   0.586% VDD, 0.591% VSS
frozen exceptions written again      n/a                      equal to the committed file
==================================== ======================== ========================

The partition's checks are those of release 1.0: flat timing is limited
by the partition at SS (+22.2 ps), and its shift IR is 0.152% VDD and
0.145% VSS (limit 0.75%). The scan shift simulation of the ECO top
pulsed every root at launch and capture, and built in 1,534 s. A flat
session at SS in capture, run separately on the same netlists and wires,
times the path from ``scan_en`` through ``u_stream3/scan_en`` against the
5.0 ns bound with 1,675.1 ps to spare (``u_stream0``: 2,091.0 ps).

3 Five worst paths through the new cells
========================================

The worst paths through the cells that the ECO added are written by
``make eco1-worst-paths`` (tests/worst_paths.py) from the reports of the
flat timing of the ECO top, with the partitions as netlists. The worst
setup path in the functional and capture modes runs from
``u_loader.candidate[5]`` to ``tap_set[20]`` through 16 new cells and the
base's slew buffers, and gives the top's sign-off setup, +39.8 ps at SS.
The worst hold paths are single scan hops out of the new registers, at
+13.8 ps at FF. In shift, the worst setup path runs from ``test_mode`` to
the asynchronous pins of ``u_shift_clock`` through two buffers that the
ECO stage added. The tables follow, as the script writes them.

func setup SS: 5 worst paths through new cells of 5 reported, times in ps
==== ======== ========== ========== ========================================= ===================================== ====== ======= =========
rank slack_ps launch     capture    start                                     end                                   stages data_ps new_cells
==== ======== ========== ========== ========================================= ===================================== ====== ======= =========
1    39.8     clk_sample clk_sample ``u_loader.candidate[5]$_SDFFE_PP0P_/QN`` ``u_loader.tap_set[20]$_DFF_P_/D``    17     769.2   16
2    55.2     clk_sample clk_sample ``u_loader.candidate[5]$_SDFFE_PP0P_/QN`` ``u_loader.tap_set[23]$_DFF_P_/D``    16     753.5   15
3    57.9     clk_sample clk_sample ``u_loader.candidate[5]$_SDFFE_PP0P_/QN`` ``u_loader.tap_set[22]$_DFF_P_/D``    16     752.6   15
4    60.0     clk_sample clk_sample ``u_loader.candidate[5]$_SDFFE_PP0P_/QN`` ``u_loader.tap_set[1]$_DFF_P_/D``     16     761.7   15
5    60.1     clk_sample clk_sample ``u_loader.candidate[5]$_SDFFE_PP0P_/QN`` ``u_loader.tap_load[3]$_SDFF_PP0_/D`` 15     736.3   14
==== ======== ========== ========== ========================================= ===================================== ====== ======= =========

func setup FF: 5 worst paths through new cells of 5 reported, times in ps
==== ======== ========== ========== ========================================= ===================================== ====== ======= =========
rank slack_ps launch     capture    start                                     end                                   stages data_ps new_cells
==== ======== ========== ========== ========================================= ===================================== ====== ======= =========
1    410.7    clk_sample clk_sample ``u_loader.candidate[5]$_SDFFE_PP0P_/QN`` ``u_loader.tap_set[20]$_DFF_P_/D``    17     428.9   16
2    414.0    clk_sample clk_sample ``u_loader.candidate[5]$_SDFFE_PP0P_/QN`` ``u_loader.tap_load[3]$_SDFF_PP0_/D`` 15     419.7   14
3    414.4    clk_sample clk_sample ``u_loader.candidate[5]$_SDFFE_PP0P_/QN`` ``u_loader.tap_set[23]$_DFF_P_/D``    16     424.5   15
4    416.3    clk_sample clk_sample ``u_loader.candidate[5]$_SDFFE_PP0P_/QN`` ``u_loader.tap_set[22]$_DFF_P_/D``    16     423.5   15
5    417.0    clk_sample clk_sample ``u_loader.candidate[5]$_SDFFE_PP0P_/QN`` ``u_loader.tap_set[1]$_DFF_P_/D``     16     425.9   15
==== ======== ========== ========== ========================================= ===================================== ====== ======= =========

func hold SS: 5 worst paths through new cells of 5 reported, times in ps
==== ======== ========== ========== ====================================== ========================================== ====== ======= =========
rank slack_ps launch     capture    start                                  end                                        stages data_ps new_cells
==== ======== ========== ========== ====================================== ========================================== ====== ======= =========
1    41.4     clk_sample clk_sample ``u_loader.included[0]$_SDFF_PP0_/QN`` ``u_loader.upper_half[0][63]$_DFF_P_/SI``  1      65.8    1
2    45.8     clk_sample clk_sample ``u_loader.included[3]$_SDFF_PP0_/QN`` ``u_loader.included[0]$_SDFF_PP0_/SI``     1      66.5    2
3    46.6     clk_sample clk_sample ``u_loader.skip[0]$_SDFFE_PP0P_/QN``   ``u_bridge.request_wdata[6]$_DFFE_PP_/SI`` 1      66.5    1
4    46.6     clk_sample clk_sample ``u_loader.included[2]$_SDFF_PP0_/QN`` ``u_loader.upper_half[0][43]$_DFF_P_/SI``  1      67.3    1
5    51.9     clk_sample clk_sample ``u_loader.skip[1]$_SDFFE_PP0P_/QN``   ``u_loader.included[1]$_SDFF_PP0_/SI``     1      72.5    2
==== ======== ========== ========== ====================================== ========================================== ====== ======= =========

func hold FF: 5 worst paths through new cells of 5 reported, times in ps
==== ======== ========== ========== ====================================== ========================================== ====== ======= =========
rank slack_ps launch     capture    start                                  end                                        stages data_ps new_cells
==== ======== ========== ========== ====================================== ========================================== ====== ======= =========
1    13.8     clk_sample clk_sample ``u_loader.included[0]$_SDFF_PP0_/QN`` ``u_loader.upper_half[0][63]$_DFF_P_/SI``  1      33.8    1
2    16.4     clk_sample clk_sample ``u_loader.included[2]$_SDFF_PP0_/QN`` ``u_loader.upper_half[0][43]$_DFF_P_/SI``  1      34.8    1
3    16.6     clk_sample clk_sample ``u_loader.included[3]$_SDFF_PP0_/QN`` ``u_loader.included[0]$_SDFF_PP0_/SI``     1      34.1    2
4    16.7     clk_sample clk_sample ``u_loader.skip[0]$_SDFFE_PP0P_/QN``   ``u_bridge.request_wdata[6]$_DFFE_PP_/SI`` 1      34.6    1
5    17.2     clk_sample clk_sample ``u_rx_port1.frame_out$_SDFF_PP0_/QN`` ``u_loader.bank_wr_addr[17]$_DFF_P_/SI``   2      57.8    2
==== ======== ========== ========== ====================================== ========================================== ====== ======= =========

shift setup SS: 5 worst paths through new cells of 10 reported, times in ps
==== ======== ====== ========== ============= ======================================================= ====== ======= =========
rank slack_ps launch capture    start         end                                                     stages data_ps new_cells
==== ======== ====== ========== ============= ======================================================= ====== ======= =========
1    113.0    none   clk_sample ``test_mode`` ``u_shift_clock.sample_wait[3]$_DFFE_PN1P_/SETN``       41     894.9   2
2    113.3    none   clk_sample ``test_mode`` ``u_shift_clock.sample_wait[0]$_DFFE_PN1P_/SETN``       41     894.5   2
3    122.3    none   clk_sample ``test_mode`` ``u_shift_clock.sample_capture$_DFF_PN0_/RESETN``       41     894.5   2
4    125.9    none   clk_sample ``test_mode`` ``u_shift_clock.sample_scan_stage[0]$_DFF_PN0_/RESETN`` 41     894.9   2
5    125.9    none   clk_sample ``test_mode`` ``u_shift_clock.sample_wait[2]$_DFFE_PN0P_/RESETN``     41     894.9   2
==== ======== ====== ========== ============= ======================================================= ====== ======= =========

shift setup FF: 5 worst paths through new cells of 10 reported, times in ps
==== ======== ====== ========== ============= ======================================================= ====== ======= =========
rank slack_ps launch capture    start         end                                                     stages data_ps new_cells
==== ======== ====== ========== ============= ======================================================= ====== ======= =========
1    465.0    none   clk_sample ``test_mode`` ``u_shift_clock.sample_wait[3]$_DFFE_PN1P_/SETN``       41     538.4   2
2    465.4    none   clk_sample ``test_mode`` ``u_shift_clock.sample_wait[0]$_DFFE_PN1P_/SETN``       41     538.0   2
3    471.8    none   clk_sample ``test_mode`` ``u_shift_clock.sample_scan_stage[0]$_DFF_PN0_/RESETN`` 41     538.5   2
4    471.8    none   clk_sample ``test_mode`` ``u_shift_clock.sample_wait[2]$_DFFE_PN0P_/RESETN``     41     538.5   2
5    472.0    none   clk_sample ``test_mode`` ``u_shift_clock.sample_capture$_DFF_PN0_/RESETN``       41     538.0   2
==== ======== ====== ========== ============= ======================================================= ====== ======= =========

shift hold SS: 5 worst paths through new cells of 5 reported, times in ps
==== ======== ========== ========== ====================================== ========================================== ====== ======= =========
rank slack_ps launch     capture    start                                  end                                        stages data_ps new_cells
==== ======== ========== ========== ====================================== ========================================== ====== ======= =========
1    41.4     clk_shift0 clk_shift0 ``u_loader.included[0]$_SDFF_PP0_/QN`` ``u_loader.upper_half[0][63]$_DFF_P_/SI``  1      65.7    1
2    45.8     clk_shift0 clk_shift0 ``u_loader.included[3]$_SDFF_PP0_/QN`` ``u_loader.included[0]$_SDFF_PP0_/SI``     1      66.5    2
3    46.6     clk_shift0 clk_shift0 ``u_loader.skip[0]$_SDFFE_PP0P_/QN``   ``u_bridge.request_wdata[6]$_DFFE_PP_/SI`` 1      66.6    1
4    46.6     clk_shift0 clk_shift0 ``u_loader.included[2]$_SDFF_PP0_/QN`` ``u_loader.upper_half[0][43]$_DFF_P_/SI``  1      67.3    1
5    51.9     clk_shift0 clk_shift0 ``u_loader.skip[1]$_SDFFE_PP0P_/QN``   ``u_loader.included[1]$_SDFF_PP0_/SI``     1      72.5    2
==== ======== ========== ========== ====================================== ========================================== ====== ======= =========

shift hold FF: 5 worst paths through new cells of 5 reported, times in ps
==== ======== ========== ========== ====================================== ========================================== ====== ======= =========
rank slack_ps launch     capture    start                                  end                                        stages data_ps new_cells
==== ======== ========== ========== ====================================== ========================================== ====== ======= =========
1    13.8     clk_shift0 clk_shift0 ``u_loader.included[0]$_SDFF_PP0_/QN`` ``u_loader.upper_half[0][63]$_DFF_P_/SI``  1      33.8    1
2    16.4     clk_shift0 clk_shift0 ``u_loader.included[2]$_SDFF_PP0_/QN`` ``u_loader.upper_half[0][43]$_DFF_P_/SI``  1      34.8    1
3    16.6     clk_shift0 clk_shift0 ``u_loader.included[3]$_SDFF_PP0_/QN`` ``u_loader.included[0]$_SDFF_PP0_/SI``     1      34.1    2
4    16.7     clk_shift0 clk_shift0 ``u_loader.skip[0]$_SDFFE_PP0P_/QN``   ``u_bridge.request_wdata[6]$_DFFE_PP_/SI`` 1      34.6    1
5    17.2     clk_shift0 clk_shift0 ``u_rx_port1.frame_out$_SDFF_PP0_/QN`` ``u_loader.bank_wr_addr[17]$_DFF_P_/SI``   2      57.8    2
==== ======== ========== ========== ====================================== ========================================== ====== ======= =========

capture setup SS: 5 worst paths through new cells of 10 reported, times in ps
==== ======== ========== ========== ========================================= ===================================== ====== ======= =========
rank slack_ps launch     capture    start                                     end                                   stages data_ps new_cells
==== ======== ========== ========== ========================================= ===================================== ====== ======= =========
1    39.8     clk_sample clk_sample ``u_loader.candidate[5]$_SDFFE_PP0P_/QN`` ``u_loader.tap_set[20]$_DFF_P_/D``    17     769.2   16
2    55.2     clk_sample clk_sample ``u_loader.candidate[5]$_SDFFE_PP0P_/QN`` ``u_loader.tap_set[23]$_DFF_P_/D``    16     753.5   15
3    57.9     clk_sample clk_sample ``u_loader.candidate[5]$_SDFFE_PP0P_/QN`` ``u_loader.tap_set[22]$_DFF_P_/D``    16     752.6   15
4    60.0     clk_sample clk_sample ``u_loader.candidate[5]$_SDFFE_PP0P_/QN`` ``u_loader.tap_set[1]$_DFF_P_/D``     16     761.7   15
5    60.1     clk_sample clk_sample ``u_loader.candidate[5]$_SDFFE_PP0P_/QN`` ``u_loader.tap_load[3]$_SDFF_PP0_/D`` 15     736.3   14
==== ======== ========== ========== ========================================= ===================================== ====== ======= =========

capture setup FF: 5 worst paths through new cells of 10 reported, times in ps
==== ======== ========== ========== ========================================= ===================================== ====== ======= =========
rank slack_ps launch     capture    start                                     end                                   stages data_ps new_cells
==== ======== ========== ========== ========================================= ===================================== ====== ======= =========
1    410.7    clk_sample clk_sample ``u_loader.candidate[5]$_SDFFE_PP0P_/QN`` ``u_loader.tap_set[20]$_DFF_P_/D``    17     428.9   16
2    414.0    clk_sample clk_sample ``u_loader.candidate[5]$_SDFFE_PP0P_/QN`` ``u_loader.tap_load[3]$_SDFF_PP0_/D`` 15     419.7   14
3    414.4    clk_sample clk_sample ``u_loader.candidate[5]$_SDFFE_PP0P_/QN`` ``u_loader.tap_set[23]$_DFF_P_/D``    16     424.5   15
4    416.3    clk_sample clk_sample ``u_loader.candidate[5]$_SDFFE_PP0P_/QN`` ``u_loader.tap_set[22]$_DFF_P_/D``    16     423.5   15
5    417.0    clk_sample clk_sample ``u_loader.candidate[5]$_SDFFE_PP0P_/QN`` ``u_loader.tap_set[1]$_DFF_P_/D``     16     425.9   15
==== ======== ========== ========== ========================================= ===================================== ====== ======= =========

capture hold SS: 5 worst paths through new cells of 5 reported, times in ps
==== ======== ========== ========== ====================================== ========================================== ====== ======= =========
rank slack_ps launch     capture    start                                  end                                        stages data_ps new_cells
==== ======== ========== ========== ====================================== ========================================== ====== ======= =========
1    41.4     clk_sample clk_sample ``u_loader.included[0]$_SDFF_PP0_/QN`` ``u_loader.upper_half[0][63]$_DFF_P_/SI``  1      65.8    1
2    45.8     clk_sample clk_sample ``u_loader.included[3]$_SDFF_PP0_/QN`` ``u_loader.included[0]$_SDFF_PP0_/SI``     1      66.5    2
3    46.6     clk_sample clk_sample ``u_loader.skip[0]$_SDFFE_PP0P_/QN``   ``u_bridge.request_wdata[6]$_DFFE_PP_/SI`` 1      66.5    1
4    46.6     clk_sample clk_sample ``u_loader.included[2]$_SDFF_PP0_/QN`` ``u_loader.upper_half[0][43]$_DFF_P_/SI``  1      67.3    1
5    51.9     clk_sample clk_sample ``u_loader.skip[1]$_SDFFE_PP0P_/QN``   ``u_loader.included[1]$_SDFF_PP0_/SI``     1      72.5    2
==== ======== ========== ========== ====================================== ========================================== ====== ======= =========

capture hold FF: 5 worst paths through new cells of 5 reported, times in ps
==== ======== ========== ========== ====================================== ========================================== ====== ======= =========
rank slack_ps launch     capture    start                                  end                                        stages data_ps new_cells
==== ======== ========== ========== ====================================== ========================================== ====== ======= =========
1    13.8     clk_sample clk_sample ``u_loader.included[0]$_SDFF_PP0_/QN`` ``u_loader.upper_half[0][63]$_DFF_P_/SI``  1      33.8    1
2    16.4     clk_sample clk_sample ``u_loader.included[2]$_SDFF_PP0_/QN`` ``u_loader.upper_half[0][43]$_DFF_P_/SI``  1      34.8    1
3    16.6     clk_sample clk_sample ``u_loader.included[3]$_SDFF_PP0_/QN`` ``u_loader.included[0]$_SDFF_PP0_/SI``     1      34.1    2
4    16.7     clk_sample clk_sample ``u_loader.skip[0]$_SDFFE_PP0P_/QN``   ``u_bridge.request_wdata[6]$_DFFE_PP_/SI`` 1      34.6    1
5    17.2     clk_sample clk_sample ``u_rx_port1.frame_out$_SDFF_PP0_/QN`` ``u_loader.bank_wr_addr[17]$_DFF_P_/SI``   2      57.8    2
==== ======== ========== ========== ====================================== ========================================== ====== ======= =========

4 Not met
=========

Two own checks miss, as signoff/pending lists. ``make eco1-compat`` runs
the nine release 1.0 bench runs unchanged on the ECO RTL, and seven pass:

::

   FAIL  test=sweep            1.9 s  BENCH FAIL at 40853.070 ns: register 104 never reached 000100b1 under mask 000100f1, last 000144b4
   FAIL  test=ahb              0.5 s  BENCH FAIL at 545.570 ns: read of 114: 0fff3f3f, expected 00ff3f3f under mask ffffffff
   eco_compat: 7 of 9 runs pass, logs in build/eco1_compat

The register at 0x114 is ``SWEEP_CFG``, whose bits 27 to 24 release 1.1
gives to SKIP, and that at 0x104 is ``STATUS``, whose REFILL_BUSY the 1.1
refill clears while stream 2 lags. Both runs follow the 1.1 rules in the patched
bench (design review, item E1). The check ran in the development
checkout at the release commit, since ``make signoff`` does not run it.

``make handoff-sdc-check`` reads each standalone SDC into a fresh timer
session on the hand-off netlist and sign-off's wires. Every mode of both
levels gives sign-off's slack within 0.001 ps (setup and hold, ps, against
a session of the project constraints and against sign-off's report):

::

   level        mode     corner     setup   project reference      hold   project reference  ports   time
   cdeq_stream  func     ss        22.211    22.211    22.211    22.094    22.094    22.094    290   104s
   cdeq_stream  shift    ff       328.969   328.969   328.969     6.626     6.626     6.626    290   102s
   rishi_cdeq   func     ss        39.753    39.753    39.753    31.218    31.218    31.218    928    62s
   rishi_cdeq   shift    ss       112.980   112.980   112.980    31.218    31.218    31.218    928    56s
   rishi_cdeq   capture  ff       239.252   239.252   239.252     7.276     7.276     7.276    928    61s
   FAIL hand-off SDC

The check fails on the top's capture files alone, on one warning that the
project constraints give as well:

::

   [WARNING STA-1551] .../rishi_cdeq.capture.ff.sdc line 164, 'u_stream0/scan_en' is not a valid endpoint.

The capture constraints of release 1.0 bound ``scan_en`` by 2.5 ns at the
partitions' ``scan_en`` pins, where the partition's view has no arc, so
the timer drops that bound. The 5.0 ns bound from the port to every
scan-enable pin holds, and flat timing checks it through the partitions.
The constraints of release 1.0 stay as they are in the ECO, so the miss
stands in signoff/pending.
