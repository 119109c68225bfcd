=============================================================
r33: ECO 4, refused-command interrupt on the top's spare cells
=============================================================

ECO 4 connects a hand patch on the spare cells of release 1.3's routed
top (level ``rishi_cdeq_eco4``, start ``rishi_cdeq_eco3``): the flag
``IRQ_STATUS.CMD_REFUSED``, its enable, their read path and their term
in ``irq``. No cell is added, removed, moved or resized; only pins of
spares, two intercepted inputs (``u_loader.irq`` D and the A pins of
``_07406_``, which forms ``result_rdata[2]``'s D) and the scan inputs
behind two anchors change nets. The derivation stands in the
specification, section 15, and the stage's rule in the header of
``flow/rishi_cdeq_eco4/metal_eco.tcl``. The runs that decided it are the
stage at commit c87c1f0 and the level's sign-off at commit 5c05101 with
``--record`` after.

.. image:: r33_eco4.png

The picture (``flow/rishi_cdeq_eco4/picture.tcl``, cropped to the west
column) shows only the nets of the change list, and each used spare
inside an olive box: g05 at the top left, g18, g00 and g08 down the
column beside the library SRAMs.

1 The stage
===========

The stage's log lines:

::

   eco4: group g00 at (29.3, 54.1), 18.9 um from the interrupt flops
   eco4: group g05 at (2.1, 113.5), 68.8 um from the interrupt flops
   eco4: group g08 at (25.7, 15.3), 23.9 um from the interrupt flops
   eco4: group g18 at (34.9, 78.4), 9.2 um from the interrupt flops
   eco4: spare_g18_flop0 for status_n behind u_loader.irq_status\[1\]$_SDFF_PP0_ on clknet_leaf_8_clknet_region_west_07371, before u_loader.last_candidate\[4\]$_SDFFE_PP0P_, 10.9 um from it
   eco4: spare_g18_flop1 for enable_n behind u_loader.irq_enable\[0\]$_SDFFE_PP0P_ on clknet_leaf_8_clknet_region_west_07371, before u_loader.irq_status\[0\]$_SDFF_PP0_, 10.7 um from it
   eco4: u_loader.irq/D now on eco4_irq_next
   eco4: _07406_/A1 now on eco4_read_gate
   eco4: _07406_/A2 now on eco4_read_gate
   eco4: 54 nets on the change list
   eco4: round 0, 54 nets routed with 12341 held, 8 faults
   eco4: round 1, 41 nets routed with 12353 held, 0 faults
   eco4: 54 nets of the change list routed, 32 neighbours moved, 0 clock nets moved, 0 violations, 0 wiring faults

The stage takes 50 s. The change list (``results/6_final.changes.txt``)
holds 25 new nets (21 gate outputs, the two flops' QN nets, which are
also the splice nets, and the tie-high nets of g00 and g18) and 29
existing nets (13 tapped nets, three reset nets, three intercepted nets,
seven tie nets that lose loads, the loader's clock leaf, and the anchors'
scan enable and QN nets). The 23 used spares are listed in
``results/6_final.spares.txt`` and, marked, in the spare list of the
hand-off.

2 How it got there
==================

Four layouts were made before this one, each judged at sign-off's slack
and electrical checks:

- Every wire but the clock nets free: 729 nets rerouted against a goal
  of about 165, since the detailed router reworked every neighbour in
  the windows that the long new nets cross. Every other wire is now held,
  and the layout is then checked with all wires back on their nets; a
  neighbour within 0.1 um of a fault is freed and routed again.
- The set taken through three gates after ``result_error``'s D net: the
  flow's timing read 19.3 ps on that path. The AND of the address decode
  and the write now comes first, so the late net passes one MAJ and the
  OA21.
- The address bits 4 and 5 taken from their inverters: the top's worst
  path, ``request_address[5]`` to ``u_loader.tap_set[20]``, lost 3.1 ps at
  sign-off (+32.2 ps against +35.3 ps). They now come from an existing
  AND3 of both with ``request_valid`` (312 ps of slack).
- The enable flop's QN driving a 72 um wire: slew 0.327 ns at a spare
  NOR2 and 0.320 ns at the next scan input (limit 0.32 ns). The AND of
  status and enable now lies beside both flops, and a spare buffer of
  g18 drives the long wire.

3 Before and after
==================

Release 1.3's top (run r32, the same layout as r29) against the ECO 4
top, at sign-off and by the project's checks. Setup is at SS and hold at
FF unless named.

============================== =================== ===================
Figure                         release 1.3         release 1.4
============================== =================== ===================
cells of the top, placed       420,109             420,109
spares used                    0                   23 (21 gates, 2 flops)
spares unused (own checks)     273                 244
logic cells (own checks)       11,182              11,211
nets rerouted                  -                   86 (54 on the list)
setup, func and capture SS     +35.28 ps           +35.06 ps
setup, shift SS                +44.99 ps           +44.99 ps
setup, func FF                 +241.13 ps          +241.56 ps
hold, every mode SS            +32.44 ps           +32.45 ps
hold, every mode FF            +7.28 ps            +7.28 ps
leakage at TT                  0.26967 mW          see section 5
power on the workload          126.804 mW          126.82 mW
SLVT share of top cells        2.8%                2.83%
hold cells, share of area      5.4%                5.36%
chain lengths                  379 to 389          379 to 389
============================== =================== ===================

The own checks count a spare as used once an output reaches a used
cell, so the six tie cells that feed the used gates (a MAJ or AO21 used
as an AND keeps one input on its tie-low net, and an XOR2 used as an
inverter takes the tie-high) leave the unused count with them: 29 cells.

The setup loss of 0.21 ps in func and capture is on ``scan_in[60]`` into
``u_stream3``, a path that the patch does not touch; its wires run beside
moved neighbours. No mode falls more than 1 ps at SS or FF.
