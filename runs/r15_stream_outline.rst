=====================================
r15: the frozen partition outline
=====================================

The trial outline sized the partition from its synthesized area with 25%
growth at 48%, and the routed partition filled 45.7% of its core (runs
r10 and r14). Its routed cells, taps and bank SRAMs take 5,902 um2, so a
core of 12,296 um2 reaches 48%. Keeping the 211 rows (56.97 um) gives
3,997 sites (215.838 um), a core of 1.080 to 216.918 um and a die of
217.998 x 59.130 um. This run took both levels through the flow at that
outline in a separate checkout, from commit 1f52cc2 with only DIE_AREA
and CORE_AREA changed, and then with the two top fixes below; no
sign-off run was made on it. Its results went into commit d85f127.

The partition routed at the new outline with no router violation, and
its figures on the flow's extracted views match those of the trial
outline:

================================ ================== ==================
Figure                           229.068 x 59.130   217.998 x 59.130
================================ ================== ==================
routed utilization               45.7%              48.0%
setup, SS                        +31.4 ps (r10)     +27.9 ps
hold, FF                         +8.7 ps (r10)      +8.5 ps
hold cells, share of area        2.9%               2.9%
SLVT share                       10.2%              10.1%
================================ ================== ==================

.. image:: r15_stream_outline.png

The top's floorplan script derived a die of 262.3 x 269.7 um from it. On
the first attempt the top's hold cells took 8.95% of its cell area (2,128
cells, against 6.1% in run r14), over the limit of 8%. The growth padded
the output port registers behind partitions 1 and 2 (88 cells each
against 26 to 29) and lengthened chains of hold cells (618 against 383).
At the clock tree the partitions' clk pins arrived 15 ps earlier at FF
than in r14: the new partition's own tree is 7 ps longer, so balancing at
SS put fewer buffers ahead of its pin, and its registers then came 6 to
10 ps ahead of the top's at FF.

Two changes followed. The clock tree script adds buffers ahead of a
partition's clk while its registers are early at FF, as long as they stay
within 15 ps of the slow mean; with a step of about 20 ps at SS this
added one buffer, at ``u_stream3``. Global routes now keep 5 ps of hold
margin instead of 10, since the ECO stage of run r14 pads the ends that
miss 8 ps on extracted wires. A 5 ps margin with the old tree had left one
gcell edge short of tracks at partition 0's bank pins; with the new tree
global routing ended with one edge over the adjusted capacity and none
short of tracks.

============================================ ============ ============ ============
Top at the frozen outline                    first        FF balance   and 5 ps on
                                                                       global routes
============================================ ============ ============ ============
hold cells, share of cell area               8.95%        8.50%        6.27%
hold cells                                   2,128        2,046        1,364
ECO cells added                              23           ..           34
setup on extracted wires, SS                 +39.6 ps     ..           +41.2 ps
hold on extracted wires after the ECO, FF    +8.1 ps      ..           +8.0 ps
============================================ ============ ============ ============

The dots mark figures that were not taken. The sign-off of both levels at
this outline is run r16.
