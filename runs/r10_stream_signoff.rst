=====================================
r10: partition sign-off
=====================================

The whole sign-off ran on the routed partition of commit cba7e8f (the
layout of r06b with port buffers renamed) and gave SIGNOFF PASS:

::

   signoff run signoff/cdeq_stream.toml --record
   PASS  slack        54 of 54 items passed
   PASS  gatesim      14 of 14 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS cdeq_stream: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

An earlier run on the layout of r06b failed parasitics, power and ir: 14
port buffers carried the bracket of their bus bit in their names
(``din_data[14]_buffer1496``), which the extraction escaped and the layout
did not, so their nets had no parasitics. Port buffers are now named from
the port with the brackets replaced (commit cba7e8f), and the layout is
otherwise the same.

A clean clone of commit 893bfeb rebuilt the partition with ``make
gds-stream`` to the same final DEF, byte for byte, and sign-off gave
SIGNOFF PASS on it again with the same figures.

The main figures are listed in the following table, and runs/signoff.csv
holds those that sign-off records.

=================================== =========================
Figure                              Value
=================================== =========================
setup slack (worst mode, SS)        +31.4 ps
hold slack (worst mode, FF)         +8.7 ps
setup slack in shift (SS)           +146.2 ps
clock latency (SS mean), skew       181 ps, 18.2 ps
clock slew at TT                    55.1 ps (limit 60)
placed cells, cell area             31,580, 5,133 um2
utilization                         45.7%
power at TT on the workload         28.9 mW (SRAMs 6.2 mW)
static IR drop, VDD and VSS         0.167%, 0.183% (limit 0.6%)
mutants caught, all and control     30 of 30 and 20 of 20
=================================== =========================

Notes that the run printed: the SRAMs have typical-only views, so paths
through them and their power are estimates; the SRAMs have no layout and
were checked as black boxes by drc and lvs; drc ran on 36 of the die's
138 windows and left 26,531 markers in 10 rules that stock blocks break;
the activity came from a simulation without cell delays, so glitch power
is left out; rtl rests on 20,000 random cycles for 1,466 of 18,960
compare points.

The partition sign-off does not cover the project's own checks (hold
buffer share over all modes, SLVT share, scan shift simulation, flat
timing with the top), and IR was measured at the workload's power with
the partition's M6 pins as ideal supplies, as the specification's share
of 0.6% assumes.
