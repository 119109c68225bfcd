=====================================
r03: partition placed at eight taps
=====================================

With ``EQ_TAPS`` = 8 the first placement (r03a) missed 909 ps by 45.8 ps:

::

   -45.8  17  u_input_reg.word_data[30]  ->  u_preadd.g_subfilter[17].g_part[1].input_word[7]
   -25.3  17  u_input_reg.word_data[30]  ->  u_preadd.g_subfilter[17].g_part[1].input_word[8]
    -2.3  20  g_subfilter[9]...result_real[2]  ->  u_postadd.group_out[0][1][1][17]

The path was the whole pre-add network in one cycle: the 2x2 sum and the
three-phase 3x3 sum, built by synthesis as two chained ripple adders. The
2x2 level was moved ahead of the input register (commit 4dd2be7), which
costs 42 flops and leaves ports and latency alone. The next placement
(r03b) then missed by 70.9 ps on a complex sum built as a 28-level ripple
chain, because synthesis had judged the clock met with a picosecond to
spare:

::

   -70.9  28  g_subfilter[3]...imag_by_real[0]  ->  g_subfilter[3]...sum_imag[15]

Synthesis now times late paths with 10% derate instead of 5% and runs at
high effort (commit 024adae), for 1.6% more cells. The outline was then
derived again from the new area with 25% growth (commit d4d814a), and the
chains became 16 (commit 36c86b4). The result (r03c):

============================ ============= ================
Figure                       r03a          r03c
============================ ============= ================
cells (synthesis)            27,937        28,119
die                          228.1 x 58.9  229.1 x 59.1 um
utilization                  44.3%         44.1%
setup WNS (SS, func)         -45.8 ps      +20.0 ps
setup TNS                    -90.4 ps      0
hold WNS (SS)                -11.1 ps      -11.0 ps
SLVT share                   12.1%         10.3%
scan chains                  12 x 519      16 x 389
============================ ============= ================

.. image:: r03_stream_place.png

The picture shows the cells packed toward the middle at the placer's
density of 0.60, with strips of about 20 um left empty at the west and
east edges, so the input registers sit some way from the ``din_`` pins.
Clock tree, hold repair, routing and the other modes were not run.
