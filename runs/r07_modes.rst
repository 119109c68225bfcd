=====================================
r07: placed timing in every mode
=====================================

Both placed levels of commit 0be15b8 (the partition of r03c, the top of
r04 on the partition's placed views) were timed in each mode at SS for
setup and hold and at FF for hold, with ideal clocks and wires estimated
from placement (``make timing-modes``, flow/common/report_modes.tcl). No
hold repair has run, so hold misses are figures only.

=========== ======= ============== ================ ================ ==========================================
Level       Mode    Setup SS (ps)  Hold SS (ps)     Hold FF (ps)     Worst setup path at SS
=========== ======= ============== ================ ================ ==========================================
cdeq_stream func    +20.0 / 0      -11.0 / -1013.3  -34.1 / -4146.1  pre-add register into the multiply stage
cdeq_stream shift   +155.8 / 0     -11.0 / -1013.3  -34.1 / -4124.2  ``rst_n`` into the input register
cdeq_stream capture +20.0 / 0      -11.0 / -1013.3  -34.1 / -4146.1  as func
rishi_cdeq  func    +7.9 / 0       +15.6 / 0        -11.6 / -41.3    ``u_stream2/scan_out[2]`` to ``scan_out[34]``
rishi_cdeq  shift   -7.8 / -7.8    +15.6 / 0        -11.6 / -41.3    ``test_mode`` to ``u_ctrl_stream3.u_shift_gate/ENA``
rishi_cdeq  capture +7.9 / 0       +15.6 / 0        -11.6 / -41.3    as func
=========== ======= ============== ================ ================ ==========================================

Each cell gives WNS and TNS. The partition's hold misses are the
``bank_wr_*`` ports, which go straight to the bank SRAM pins; the top's
are ``rx_*`` into the first port register (about -0.1 ps) and eight
library staging bits into the library SRAM data pins.

The top misses setup in shift by 7.8 ps on one path: an AND4x1 in the
south strip drives the ``test_mode`` term of partition 3's shift-gate
enable across a 36 fF net, with a 654 ps slew at the gate. Placement
repair runs with the functional constraints, in which ``test_mode`` is
held at 0, so the net was never buffered. Repair in every mode is open.

The run also found a constraint error: the 2.5 ns bound on the
partitions' ``scan_en`` pins in capture had been written with ``-to``
alone and was overruled by the 5.0 ns bound from the port. With both ends
named (commit 0be15b8) the worst slack there is 373.7 ps instead of
2873.7 ps. No clock pair is timed that should not be, no endpoint is
untimed, and hold between different shift phases is at least 1,008 ps at
FF. The early sign-off (``signoff run --early``) ended SIGNOFF PARTIAL
on both placed levels with lock, sdc, constrained, exceptions and the tap
rule passing.
