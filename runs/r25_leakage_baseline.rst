=============================================
r25: leakage, power and slack of release 1.1
=============================================

Release 1.1 (commit 97dfc72) was measured before ECO 2 changed any cell,
on the final DEFs and sign-off runs of the clean release run r24, with
``tests/power_slack.py`` at commit 7ec41d2. Power by group is sign-off's
own figure at the power corner (TT). Leakage at SS (100 C) comes from the
script's own timer session with the SS libraries, at the timer's default
activity, since sign-off gives leakage only at TT; computed the same way
at TT it reads 7.5% (partition) and 24% (top) below sign-off, so the SS
figures rank the flavors but are not sign-off figures. The worst slacks
of the script's sessions equal sign-off's within 0.001 ps in every mode
at SS and FF on both levels. The commands were:

::

   python3 tests/power_slack.py --level cdeq_stream --def RB/cdeq_stream/final/cdeq_stream.def \
     --signoff-run RB/signoff/cdeq_stream --work build/power_slack/cdeq_stream
   python3 tests/power_slack.py --level rishi_cdeq_eco1 --def RB/rishi_cdeq_eco1/final/rishi_cdeq.def \
     --signoff-run RB/signoff/rishi_cdeq_eco1 --views RB/cdeq_stream/views --work build/power_slack/rishi_cdeq_eco1

where RB is the build folder of run r24.

1 Power by group
================

The following table gives sign-off's power on the workload at TT in mW.
The top's macro group holds its two SRAMs and the four partitions, each
counted with its own run's power.

============== =========== ==========
group          cdeq_stream ECO 1 top
============== =========== ==========
total          28.698      128.742
internal       19.942      10.370
switching      8.454       1.460
leakage        0.302       0.282
clock          2.672       2.724
sequential     11.624      3.043
combinational  8.231       0.164
macro          6.171       122.810
============== =========== ==========

2 Leakage by flavor and kind
============================

The SRAM views carry most of each level's leakage: 257.8 uW of the
partition's 301.5 uW (its eight bank SRAMs) and of the top's 282.2 uW (its
two library SRAMs). No swap reaches them. The standard cells split as
follows (leakage in uW, cells in thousands).

================= ======= ======= ======= ======= ======= =======
\                 partition               ECO 1 top
----------------- ----------------------- -----------------------
flavor or kind    cells   TT      SS      cells   TT      SS
================= ======= ======= ======= ======= ======= =======
RVT               15.4    1.15    14.4    8.4     1.07    12.7
LVT               12.3    21.74   203.9   2.0     4.03    34.0
SLVT              3.1     20.83   111.4   0.8     19.34   90.6
flops             6.2     16.54   158.5   2.3     2.30    25.2
clock tree        0.2     0.88    7.4     0.2     5.01    40.5
hold cells        1.3     0.12    1.7     1.2     0.11    0.6
other logic       23.2    26.19   162.2   7.4     17.02   71.0
all standard      30.9    43.72   329.7   11.2    24.44   137.4
================= ======= ======= ======= ======= ======= =======

Every flop of the partition is LVT and carries 48% of its standard cells'
leakage at SS. At the top, SLVT cells (mostly the long-wire buffers of the
channels) carry 66%, and the clock tree, which keeps its flavor, 30%.

3 Worst setup slack of each cell
================================

Each cell's worst setup slack at SS over the three modes, counted by
flavor:

========= ===== ===== ====== ====== ======= ======= ===== =======
level     <0    0-25  25-50  50-100 100-200 200-400 >=400 untimed
========= ===== ===== ====== ====== ======= ======= ===== =======
partition 0     61    3,129  9,958  7,866   5,683   4,235 0
 RVT      0     12    512    3,555  4,734   3,478   3,158 0
 LVT      0     23    1,424  4,747  2,887   2,194   1,071 0
 SLVT     0     26    1,193  1,656  245     11      6     0
ECO 1 top 0     0     32     473    909     6,082   3,652 34
 RVT      0     0     2      165    494     4,364   3,413 0
 LVT      0     0     12     111    177     1,419   233   34
 SLVT     0     0     18     197    238     299     6     0
========= ===== ===== ====== ====== ======= ======= ===== =======

Setup endpoints at SS within 10% of their capture clock's period, each
counted once:

========= =========== ============ ============
mode      partition   ECO 1 top    of (p / t)
========= =========== ============ ============
func      537         49           12,713 / 6,069
shift     861         102          12,709 / 6,109
capture   537         49           18,940 / 8,373
========= =========== ============ ============

The goals of the two ECO 2 levels are derived from these tables in their
configurations (``signoff/cdeq_stream_eco2.toml``,
``signoff/rishi_cdeq_eco2.toml``).
