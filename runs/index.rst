=====================================
Rishi-CDEQ run records
=====================================

1 Runs
======

Every run that decided something is listed in the following table. Timing
is at the slow corner (SS) in func mode with ideal clocks and placement
wire estimates, since no clock tree has been built yet. Overflow and DRC
counts belong to routing, which has not been run.

===== ======= ============ ================== ========= ======== ========= ========== ====== ============== ===============================
Run   Commit  Level        Stage reached      WNS (ps)  TNS (ps) Hold (ps) Overflow   DRC    Cell area um2  Decided
===== ======= ============ ================== ========= ======== ========= ========== ====== ============== ===============================
r01   024adae cdeq_stream  synthesis          n/a       n/a      n/a       not run    not run 3,023 / 3,994  ``EQ_TAPS`` = 8
                                                                                              / 4,386
r02   fd33bde cdeq_stream  detailed placement +4.8      0        -10.8     not run    not run 3,421         flow accepted at 6 taps
r03a  d4d814a cdeq_stream  detailed placement -45.8     -90.4    -11.1     not run    not run 4,957         pre-add level moved
r03b  d4d814a cdeq_stream  detailed placement -70.9     n/a      n/a       not run    not run n/a           synthesis margin added
r03c  36c86b4 cdeq_stream  detailed placement +20.0     0        -11.0     not run    not run 4,976         trial partition
r04   36c86b4 rishi_cdeq   detailed placement +7.9      0        +15.6     not run    not run 1,671         die and SRAM placement
r05   36c86b4 both         sign-off function  n/a       n/a      n/a       n/a        n/a    n/a           benches and mutants
===== ======= ============ ================== ========= ======== ========= ========== ====== ============== ===============================

The records are r01_eq_taps.rst, r02_stream_six_taps.rst,
r03_stream_eight_taps.rst, r04_top_place.rst and r05_function.rst.
