=====================================
r01: equalizer length
=====================================

The partition was synthesized at the slow corner with ``EQ_TAPS`` set to
6, 7 and 8 in scratch copies of commit 024adae, with the settings that
the flow keeps (registers kept under their RTL names, 10% late derate,
high effort). The counts exclude the two bank SRAMs.

=========== ======== ======= ============= ==================
``EQ_TAPS`` Cells    Flops   Cell area     Off 27,000 cells
=========== ======== ======= ============= ==================
6           19,714   4,121   3,023 um2     -7,286
7           25,752   5,703   3,994 um2     -1,248
8           28,117   6,223   4,386 um2     +1,117
=========== ======== ======= ============= ==================

Eight taps come nearest the planned 27,000 cells, so ``EQ_TAPS`` is 8
from commit d4d814a. Nine of the 18 subfilters then have a second tap,
which adds the fifth multiply-stage cycle, so the partition latency is 10
cycles and the block latency 14, both at their limits. The first count,
before the synthesis margin of r03, was 19,776 cells at 6 taps (commit
fd33bde).

The top, synthesized with the partition as a box at commit 36c86b4, has
5,715 cells and 2,279 flops (925 um2), against an estimate of 11,000
cells. The four partitions and the top together hold 4 x 28,119 + 5,715 =
118,191 cells before scan, the clock tree and repair.
