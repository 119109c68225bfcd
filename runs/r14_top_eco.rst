=====================================
r14: top with split partition pins and a hold ECO
=====================================

Run r13 left four classes open on the top: the VSS drop, 1.3 ps of hold
at FF, the ``scan_phase`` register's skew at ``test_clk`` and the top
chains' scan outputs in func and capture. Each had one cause, and all
four fixes went into this run (commits 486cce4 to 1070a01).

The IR solver takes a hardened block's current at the middle of each of
its supply pin shapes. The partition wrote one shape per M6 strap, 227 um
long, so its whole load entered the top grid at the strap midpoints, 1.3
to 1.6 um of M6 from the nearest VSS via. The abstract now writes each
supply pin as segments of one M5 strap pitch (2.16 um), where the current
enters the M6 straps from below; the metal is unchanged. On the r13
layout alone this took the drop from 2.10% to 0.30% (VSS) and from 1.68%
to 0.27% (VDD).

The ``scan_phase`` register stands on the ``test_clk`` branch beside the
port and was clocked 63 ps ahead of the other ``test_clk`` registers. The
clock tree script now delays any port register that is more than 20 ps
ahead of its clock's mean behind clock buffers of its own. It finds the
port registers with ``test_mode`` high, as in shift and capture, since
the functional case value cuts the ``scan_phase`` path. A first attempt
that searched through disabled arcs took the capture pulse generators'
registers for port registers and delayed them by up to 16 buffers; it was
stopped before routing.

Func and capture time the scan outputs on ``clk_sample``, and two top
chains ended on fabric flops. The top stitcher now ends each chain on a
``clk_sample`` register. Its rule against ending on a synchronizer's first
stage compared the database names, whose bus brackets are escaped, and
matched nothing; it now strips the escapes.

Hold is repaired on global routes with a 10 ps margin, and detailed
routing still moved one end below zero. The new stage 6_2_eco times the
routed top on wires extracted in a session of its own, in every mode, and
pads the ends under 8 ps; it added 17 cells and routed 34 nets again with
no router violation. The crossing entry that named the ``scan_en``
synchronizers was dropped, since sign-off holds ``scan_en`` at 0 in its
crossing search and the entry could match nothing.

Global routing ended one run with one gcell edge a track over the
adjusted capacity and no edge short of tracks (the router's summary). The
stage now stops only on edges short of tracks and leaves the others to the
detailed router, which finished with no violation.

============================================ ================ =================
Figure                                       r13 (fd9e3e1)    r14 (1070a01)
============================================ ================ =================
sign-off setup, worst mode, SS               +74.6 ps         +77.3 ps
sign-off hold, func and capture, FF          -1.3 ps          +7.3 ps
sign-off hold, shift, FF                     +0.8 ps          +7.3 ps
static IR, VDD                               1.68%            0.29%
static IR, VSS                               2.10%            0.31%
port skew at ``test_clk``, SS                62.7 ps (50)     9.3 ps
crossing items failing                       4                0
hold cells over all modes, share of area     5.5% (names)     6.1% (names and
                                                              delay cells)
============================================ ================ =================

.. image:: r14_top_eco.png

The whole sign-off of this layout passed every check on its own figures:

::

   PASS  slack        ... hold/func/FF 0.00733 ns, u_tap_library.library_word[3][9] to u_sram1/wd_in[105]
   PASS  ir           drop/VDD 0.28657 %, drop/VSS 0.31271 % (at most 1.8)
   PASS  clocks       port_skew/shift/SS/test_clk 0.0092718 ns (at most 0.05)
   PASS  crossings    unlisted/func 0 crossings with no [[crossing]] entry
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   SIGNOFF FAIL rishi_cdeq (not signed off): 24 passed; failed: crossings, ir, slack, clocks, levels; open: record

It failed on bookkeeping alone: the pending rows of the fixed items,
which sign-off fails once nothing fails under them, and levels, because
the partition's RTL text changed during the run (the layout functions
moved into the package, with byte-identical netlists). The rows were
removed and the partition's sign-off repeated on the new text.
