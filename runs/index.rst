=====================================
Rishi-CDEQ run records
=====================================

1 Runs
======

Every run that decided something is listed in the following table.
Setup is at the slow corner (SS) and hold at the fast corner (FF) where
both were timed, else at SS. Up to r05 and in r07 clocks are ideal and
wires are estimated from placement; r06 gives sign-off's figures on the
routed partition. Overflow is that of global routing and DRC the router's
violations.

==== ======= =========== ================== ======== ======== ========= ======== ======= ============== ===============================
Run  Commit  Level       Stage reached      WNS (ps) TNS (ps) Hold (ps) Overflow DRC     Cell area um2  Decided
==== ======= =========== ================== ======== ======== ========= ======== ======= ============== ===============================
r01  024adae cdeq_stream synthesis          n/a      n/a      n/a       not run  not run 3,023 to 4,386 ``EQ_TAPS`` = 8
r02  fd33bde cdeq_stream detailed placement +4.8     0        -10.8     not run  not run 3,421          flow accepted at 6 taps
r03a d4d814a cdeq_stream detailed placement -45.8    -90.4    -11.1     not run  not run 4,957          pre-add level moved
r03b d4d814a cdeq_stream detailed placement -70.9    n/a      n/a       not run  not run n/a            synthesis margin added
r03c 36c86b4 cdeq_stream detailed placement +20.0    0        -11.0     not run  not run 4,976          trial partition
r04  36c86b4 rishi_cdeq  detailed placement +7.9     0        +15.6     not run  not run 1,671          die and SRAM placement
r05  36c86b4 both        sign-off function  n/a      n/a      n/a       n/a      n/a     n/a            benches and mutants
r06a 1617c6a cdeq_stream GDS                +33.2    0        +6.2      0        0       5,083          hold repaired after the tree
r06b 1617c6a cdeq_stream GDS                +31.4    0        +8.7      0        0       5,133          hold repaired on global routes
r07  0be15b8 both        detailed placement -7.8     -7.8     -34.1     not run  not run n/a            every mode; capture bound fixed
r08  cba7e8f rishi_cdeq  global route       -7.0     -45      +8.1      55       not run n/a            hold buffers 24.5%, overflow
r10  cba7e8f cdeq_stream sign-off           +31.4    0        +8.7      0        0       5,133          SIGNOFF PASS
r09  43e4966 rishi_cdeq  GDS                +30.0    0        +1.5      0        0       1,626          hold cells 4.1%, no overflow
r11  328dbc5 rishi_cdeq  sign-off           -463     n/a      -3.5      0        0       1,700          24 passed, 6 failed
r12  96ad4de rishi_cdeq  GDS, part sign-off +74.6    0        -1.3      0        0       n/a            grid mesh; VSS IR 2.10%
r13  fd9e3e1 rishi_cdeq  sign-off           +74.6    0        -1.3      0        0       1,675          24 passed; 4 open, 1 failed
r14  1070a01 both        sign-off           +77.3    0        +7.3      0        0       1,623          split pins, ECO; all checks met
r15  1f52cc2 both        GDS                +41.2    0        +8.0      0        0       1,688          frozen outline, 48.0%
r16  8c6883d both        sign-off           +55.1    0        +5.5      0        0       1,688          partition PASS; top clock slew
r17  2b5c8e1 both        sign-off           +59.1    0        +4.4      0        0       1,678          SIGNOFF PASS at both levels
r18a 6778ec8 both        sign-off           +69.0    0        +6.6      0        0       1,649          leaf order; flat hold -2.6 ps
r18b 59d0b73 both        sign-off           +51.5    0        +6.5      0        0       1,646          15 ps port hold; all checks met
r19a c13faa7 both        sign-off           +52.9    0        +6.4      6 soft   0       1,611          stock flow; tie net renamed
r19b 737ec2e rishi_cdeq  GDS                +30.9    0        +8.2      6 soft   0       n/a            no hold repair on global routes
r19c 44a19ee rishi_cdeq  sign-off function  n/a      n/a      n/a       n/a      n/a     n/a            abandoned capture tested
r19d c13faa7 cdeq_stream global route       -6.2     -6.2     +10.3     0        not run n/a            density 0.60 kept
r20  5f381c1 both        sign-off           +13.6    0        +6.1      6 soft   0       1,630          partition keeps the DPO pass
r21  cd803fa both        sign-off           +49.8    0        +6.0      6 soft   0       1,585          SIGNOFF PASS on the stock flow
r22  b617aed both        release            +49.8    0        +6.0      6 soft   0       1,585          release 1.0, every bar met
r23  bd9aebf ECO top     sign-off           +39.8    0        +7.3      176 soft 0       1,610          SIGNOFF PASS, ECO 1 recorded
r24  97dfc72 all three   release            +39.8    0        +7.3      176 soft 0       1,610          release 1.1, every bar met
r25  7ec41d2 1.1 levels  measurement        +39.8    0        +7.3      n/a      n/a     1,610          leakage baseline of ECO 2
r26  bfe7f5d ECO 2 both  sign-off           +45.0    0        +7.3      n/a      0       1,610          SIGNOFF PASS, ECO 2 recorded
r27  e2b6ced all five    release            +45.0    0        +7.3      n/a      0       1,610          release 1.2, every bar met
r28  d54ae90 1.2 levels  measurement        +35.2    0        +7.3      n/a      n/a     1,610          free sites; top's reference
r29  05de839 ECO 3 both  sign-off           +35.3    0        +7.3      n/a      0       1,645          SIGNOFF PASS, ECO 3 recorded
r30  05de839 all seven   release            +35.3    0        +7.3      n/a      0       1,645          release 1.3
r31  50db5a9 all seven   release, again     +35.3    0        +7.3      n/a      0       1,645          r30 rebuilt; view check mended
r32  ca56280 all seven   release, again     +35.3    0        +7.3      n/a      0       1,645          handoff's view gate passes
r33  5c05101 ECO 4 top   sign-off           +35.1    0        +7.3      0        0       1,645          ECO 4 metal-only, recorded
r34  0d33203 all eight   release            +35.1    0        +7.3      0        0       1,645          release 1.4; ECO 4 level open
r35  2d8fa13 ECO 5 top   sign-off           +11.8    0        +7.3      n/a      0       1,670          ECO 5 cone patch, two goals open
r36  d89c019 ECO 6 top   sign-off           +8.6     0        +7.3      n/a      0       1,681          ECO 6 cone patch, signed off
r37  074c784 ECO 7 top   sign-off           +8.6     0        +7.3      n/a      0       1,681          ECO 7 port gate, signed off
r38  dbfc882 release 1.7 make signoff       +8.6     0        +7.3      n/a      0       1,681          clean rebuild, 9 levels pass, 2 open
==== ======= =========== ================== ======== ======== ========= ======== ======= ============== ===============================

The records are r01_eq_taps.rst, r02_stream_six_taps.rst,
r03_stream_eight_taps.rst, r04_top_place.rst, r05_function.rst,
r06_stream_route.rst, r07_modes.rst, r08_top_route.rst, r09_top_route.rst,
r10_stream_signoff.rst, r11_top_signoff.rst, r12_top_grid.rst,
r13_top_signoff.rst, r14_top_eco.rst, r15_stream_outline.rst,
r16_frozen_signoff.rst, r17_release.rst, r18_scan_order.rst (r18a and
r18b), r19_stock_flow.rst (r19a and r19b), r19_mutants.rst (r19c),
r19_stream_density.rst (r19d), r21_release.rst (r20 and r21),
r22_release.rst (release 1.0), r23_eco.rst (functional ECO 1, level
``rishi_cdeq_eco1``, named ECO top in the table) and r24_release.rst
(release 1.1, whose row gives the ECO top's figures), r25_leakage_baseline.rst
(release 1.1 measured before ECO 2) and r26_eco2.rst (ECO 2, levels
``cdeq_stream_eco2`` and ``rishi_cdeq_eco2``; its row gives the top's
figures, and ECO 2 routes nothing, so it has no overflow) and
r27_release.rst (release 1.2, whose row gives the ECO 2 top's figures),
r28_before_spares.rst (free sites and the top's timing reference on
views of the new method, whose row gives that reference), r29_eco3.rst
(the spare levels ``cdeq_stream_eco3`` and ``rishi_cdeq_eco3``; its row
gives the top's figures, and ECO 3 routes only tie nets, so it has no
overflow), r30_release.rst (release 1.3), r31_release_repeat.rst
(release 1.3 built again, and the view check's flat reference in shift),
r32_release_13_handoff.rst (release 1.3 from a clean checkout with the
mended view gate), r33_eco4.rst (the metal-only ECO 4 top
``rishi_cdeq_eco4``; its row gives the top's figures), r34_release.rst
(release 1.4), r35_eco5.rst (the ECO 5 top ``rishi_cdeq_eco5``, whose
stage routes incrementally, so it has no overflow figure), r36_eco6.rst
(the ECO 6 top ``rishi_cdeq_eco6``, likewise) r37_eco7.rst (the ECO 7
top ``rishi_cdeq_eco7``, likewise) and r38_release.rst (release 1.7). Run r19b gives the flow's extracted report, and r19d global-route figures. Runs r07, r08, r11, r13 and
later give the worst figure over all modes; their records list each mode.
From r14 on, the figures of a row that names both levels are the top's.

The pictures in the records are the layout pictures that the placement
and routed report targets write (``flow/common/picture.tcl``, and for the
ECO ``flow/rishi_cdeq_eco1/picture.tcl``, for ECO 2
``flow/common/swap_picture.tcl``, for ECO 3
``flow/common/spare_picture.tcl``), scaled to
700 pixels with ImageMagick (``convert -resize 700x700 -colors 64``).
