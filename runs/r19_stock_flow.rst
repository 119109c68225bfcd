==========================================
r19: both levels on the stock flow
==========================================

Up to run r18b the flow ran a stage sequence of its own on OpenROAD's
commands. From commit 4a3cd9d both levels run the steps of
OpenROAD-flow-scripts' own Makefile, one ``do-`` target at a time on the
router, with the project's scripts as the stock flow's hooks and the
synthesized netlist handed in (tools/README.rst, section 2). Make still
decides what to rerun from checksums of each step's inputs. The
own-sequence flow stayed in the tree, with ``flow/<level>/legacy.mk`` as
its settings, until the stock flow was signed off in run r20. It ran as
before up to commit a855551; the top's shared scripts (``modes.tcl``,
``eco.tcl``) then took the derived port hold margin, which only the
stock flow's hook writes.

r19a: first layouts, commit c13faa7
===================================

Both levels routed to GDS on the stock flow at the first attempt. Their
trial sign-off runs, each in a folder of its own, found three faults. The
partition's power settings were refused, since sign-off takes no zero for
a macro's added power:

::

   ERROR power        0 of 1 items passed, 1101 s
        error run: power.macro_mw: fakeram7_128x64 must be a macro of the layout, with a power above zero

At the top, equivalence, the RTL check, the structure check and the
crossing check failed together:

::

   fail registers: 1 of 2325 registers' next states differ from the synthesised netlist: u_shift_clock.u_ctrl_sample.u_shift_gate
   fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[64]
   fail unlisted/func: 1025 crossings with no [[crossing]] entry: u_loader.bank_wr_addr[27] (clk_sample+test_clk) to u_stream3.bank_wr_addr[6] (clk_sample), ...

The stock flow removes the synthesis buffers before placement. One tie
cell drove both the test enables of the clock gates and, through
buffers, the scan outputs ``scan_out[69:64]``; with the buffers gone the
merged net took the port's name (``net_scan_out_64_``), and after the scan
stitch it still fed the sample controller's test enable. The checks took
that net for the port, so the test enable looked free. The top's stitch
now gives such a net the name of its tie cell (commit 737ec2e), and the
four checks passed on the next layout. The partition's power settings
keep their defaults.

The trial sign-off of the first layouts read the following figures
against those of run r18b (worst over all modes, setup at SS, hold at
FF).

=================== ============ ============ ============ ============
Figure              partition    partition    top          top
                    r18b         r19a         r18b         r19a
=================== ============ ============ ============ ============
setup               +27.6 ps     +22.2 ps     +51.5 ps     +52.9 ps
hold                +9.9 ps      +6.6 ps      +6.5 ps      +6.4 ps
hold cells          1.43%        2.06%        6.10%        6.97%
SLVT share          10.38%       10.14%       3.17%        5.53%
=================== ============ ============ ============ ============

r19b: the stock steps judged, commit 737ec2e
============================================

Two stock steps do work that the own-sequence flow did not, and each was
judged on the routed layout by the flow's extracted report. The stock
detailed placement improves wire length after legalizing, blind to
timing. Without it the partition gained 8.8 ps of setup and 2.6 ps of
hold (+11.0 to +19.8 ps and +6.6 to +9.2 ps), so the partition leaves it
out; the top lost 8.0 ps of setup without it (+30.9 to +22.9 ps), since
its worst paths are long routes across the partitions, so the top keeps
it.

At the top, hold repair on global routes padded 271 partition-to-top
paths against skew that the routed layout does not have: the global-route
wires put the top's clock tree about 17 ps later at FF than extraction
does (run r18b). The top now repairs hold behind the tree on placement
wires and in the ECO stage on extracted wires only, and the port hold
margin is derived from the partition's views (specification, section
13.4) instead of 15 ps. On this layout partition 0's registers arrive
after the top's own in shift, so the derived margin is 0 ps:

::

   port hold margin ff_shift: 2284 top registers at 270.1 ps, u_stream0/clk 6223 registers at 162.0 + 114.5 = 276.5 ps; flat mean 274.8 ps, moved +4.7 ps
   port hold margin: 0.0 ps at ff_shift, against clk_shift0's mean at the top

The flow's extracted report of the top read as follows.

============================ ================ ================
Figure                       r19a             r19b
============================ ================ ================
setup at SS                  +29.1 ps         +30.9 ps
hold at FF                   +8.0 ps          +8.2 ps
hold cells by name           1,072, 5.1%      818, 3.7%
cells added by the ECO       28               190
============================ ================ ================

Runs r19c (the top's mutants) and r19d (the partition's placement
density) have records of their own. Run r20 signs off both levels on the
stock flow from a clean checkout.
