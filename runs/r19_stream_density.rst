==========================================
r19d: partition placement density
==========================================

The partition is placed at ``PLACE_DENSITY`` 0.60 on a core of 48%
utilization. Global placement then gathers the cells in the middle of the
core and leaves strips of about 15 um empty at its west and east edges,
as the first picture shows (run r19a, stock flow, commit c13faa7). The
input and output port registers sit away from their pins, and the middle
runs denser than the utilization asks.

.. image:: r19_stream_dense.png

One run spread the cells over the core with a density taken from the
utilization: the stock flow's lower bound of the placement density plus
5% of the room above it (``PLACE_DENSITY_LB_ADDON`` 0.05), which gave
0.478 against a lower bound of 0.440. Everything else was as in run r19a,
and both runs were taken to global routing and judged there.

.. image:: r19_stream_spread.png

The figures of both runs at global routing are listed in the following
table. Setup is at SS and hold at FF on global-route wires; hold cells
are those that repair added behind the tree and on the global routes.

=========================== ============== ==============
Figure                      density 0.60   density 0.478
=========================== ============== ==============
setup, global routes        -2.4 ps        -6.2 ps
hold, global routes         +10.0 ps       +10.3 ps
hold cells behind the tree  725            837
hold cells on global routes 581            490
global route wire length    233,035 um     252,480 um
overflow                    0              0
=========================== ============== ==============

Spread over the core, the wire length grew by 8.3% and setup lost 3.8 ps,
with about the same number of hold cells. The partition's worst paths are
the carry chains and product trees inside the subfilters, not the port
paths, so the port registers' distance from their pins costs nothing, and
moving them to their edges was not tried. Density 0.60 stays. The empty
strips at the east and west edges are left as they are and listed.
