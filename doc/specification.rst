=====================================================
Rishi-CDEQ chromatic dispersion equalizer
=====================================================

1 Design
========

Rishi-CDEQ is the chromatic dispersion equalizer of the coherent-lite
receiver DSP. One block equalizes two digital subcarriers in both
polarizations, so it carries four independent complex streams. Each stream
takes six samples per cycle of the 1.1 GHz sample clock (3.3 GBd at two
samples per symbol) and filters them with a programmable time-domain FIR of
``EQ_TAPS`` complex taps, built as a nested 2x2 and 3x3 fast FIR.

The block (``rishi_cdeq``) holds four copies of one hardened partition
(``cdeq_stream``), a tap library in two 256x128 SRAMs, the loader that
refills the partitions' tap banks, an AHB-Lite slave on the fabric clock,
two port register stages each way, and the shift-clock phase control for
full scan with four staggered shift phases. It is implemented in ASAP7.

The equalizer length is set once for the whole design by ``EQ_TAPS`` in
``cdeq_pkg`` (6 to 8). The subfilter length is
``SUB_TAPS = ceil(EQ_TAPS / 6)``. The value is chosen at the first synthesis
to bring the partition nearest 27,000 cells (section 13).

2 Formats
=========

All samples and taps are two's complement, with I in the low half and Q in
the high half of each field. Lane 0 is the earliest sample in time of a
word. The formats are listed in the following table.

============== ======= =================================================
Field          Bits    Layout
============== ======= =================================================
input sample   12      I ``[5:0]``, Q ``[11:6]``; lane k at ``din_data[12k+11:12k]``
output sample  16      I ``[7:0]``, Q ``[15:8]``; lane k at ``dout_data[16k+15:16k]``
raw tap        16      I ``[7:0]``, Q ``[15:8]``
bank word      64      taps 4w to 4w+3 of one set, tap 4w+t at ``[16t+15:16t]``
tap set        128     two bank words, word 0 (taps 0 to 3) and word 1 (taps 4 to 7)
library word   128     one tap set, tap t at ``[16t+15:16t]``
============== ======= =================================================

Taps with an index of ``EQ_TAPS`` or more are stored but read as zero.
Tap h(0) multiplies the newest sample, so the output is
y(n) = sum over t of h(t) x(n - t), computed exactly and then rounded as
section 3.5 states.

3 Fast FIR
==========

3.1 Decomposition
-----------------

The filter follows the fast filter algorithm (FFA) structure of the
reference paper on FFA-based time-shared FIR filters (section IV.B, FFA
based time-shared filters): a pre-add network forms the subfilter inputs,
regular FIR subfilters of length N/K follow, and a post-add network folds
their outputs back to K outputs. Here K = 6, built as a 2x2 FFA whose three
products are each a 3x3 FFA, so the partition has 3 x 6 = 18 subfilters of
``SUB_TAPS`` taps. Nothing is time-shared: every subfilter multiplies in
every cycle.

Let x(6k+p) be lane p of input word k and h(t) the taps. The 2x2 level
splits the sequences into even and odd samples. It forms three half-rate
filters, each of which is then split three ways at the 3x3 level. The
groups are listed in the following table.

===== ================================= =================================
Group Half-rate input, phase j (0..2)   Half-rate taps, phase j, tap m
===== ================================= =================================
a     x(6k+2j)                          h(6m+2j)
b     x(6k+2j+1)                        h(6m+2j+1)
s     x(6k+2j) + x(6k+2j+1)             h(6m+2j) + h(6m+2j+1)
===== ================================= =================================

3.2 Subfilters
--------------

Within group g the three phases X0, X1, X2 of the input and H0, H1, H2 of
the taps form six subfilters. Subfilter number ``6g + c`` (g = 0 for a, 1
for b, 2 for s) takes the input and coefficients of combination c, as the
following table lists.

= ================ ================
c Input            Coefficients
= ================ ================
0 X0               H0
1 X1               H1
2 X2               H2
3 X0 + X1          H0 + H1
4 X1 + X2          H1 + H2
5 X0 + X1 + X2     H0 + H1 + H2
= ================ ================

Pre-add sums reach 9 bits (``PRE_BITS``) and coefficients 11 bits
(``COEF_BITS``). Each subfilter is a complex FIR in transposed form, so
that every product of one input word is formed with one coefficient set:
P(k) = c0 u(k) + s(k-1) with s(k) = c1 u(k) when ``SUB_TAPS`` is 2, and
P(k) = c0 u(k) when it is 1. A complex product (a + jb)(c + jd) is formed as
(ac - bd) + j(ad + bc).

3.3 Post-add network
--------------------

Let P0 to P5 be the outputs of one group's subfilters in combination order
and D a delay of one word (one cycle). The 3x3 level forms the three
phases of the group's half-rate output:

* U0 = P0 + D(P4 - P1 - P2)
* U1 = P3 - P0 - P1 + D(P2)
* U2 = P5 - P3 - P4 + 2 P1

With Ua, Ub and Us the results of groups a, b and s, the 2x2 level gives
the six output lanes:

* lane 0 = Ua0 + D(Ub2), lane 2 = Ua1 + Ub0, lane 4 = Ua2 + Ub1
* lane 2j+1 = Usj - Uaj - Ubj, for j = 0, 1, 2

A delayed term is taken from the previous word as it stood at the same
point of the network.

3.4 Word width
--------------

For ``EQ_TAPS`` up to 8 and full-scale inputs and taps, every output before
rounding lies within 8 x 8,192 = 65,536 in magnitude, which 18 bits hold.
All arithmetic after the multipliers is therefore done modulo 2^18
(``ACC_BITS``). Intermediate sums may wrap, and because the network only
adds and subtracts, the wrap cancels in every output.

3.5 Rounding and saturation
---------------------------

Each 18-bit output component y is rounded half up and saturated:
``sat8((y + 16) >>> 5)``, where ``sat8`` clips to -128..127. With taps
scaled so that 128 is unity gain, a full-scale 6-bit input gives a
full-scale 8-bit output.

4 Partition pipeline
====================

The partition is a fixed pipeline with no stall. Its stages are listed in
the following table.

======= ==================================================================
Cycle   Stage
======= ==================================================================
1       2x2 level of the pre-add network ahead of the input register (invalid
        words and words before the first swap load zero)
2       pre-add network, 3x3 level
3       four real products per subfilter tap
4       complex sums, transposed state; with ``SUB_TAPS`` 2 the tap sum is a fifth cycle
5, 6, 7 post-add: 3x3 recombination, 2x2 recombination, block delays
8       rounding and saturation
9       output register
======= ==================================================================

With ``SUB_TAPS`` = 2 the transposed sum takes cycle 5, and every later
stage moves one cycle later.

A word presented at the ``din_`` pins in cycle t appears at the ``dout_``
pins in cycle t + ``STREAM_LATENCY``, which is 8 + ``SUB_TAPS`` (9 for
``EQ_TAPS`` = 6, 10 for 7 or 8). The limit is 10.

``dout_valid`` and ``dout_sof`` are ``din_valid`` and ``din_sof`` delayed
by the latency. While ``dout_valid`` is low, ``dout_sof`` and ``dout_data``
are zero.

A word that arrives with ``din_valid`` low counts as zero in every delayed
term and transposed state, and so does every word presented while
``rst_n`` is low. Each register that carries a value from one word to the
next loads zero when the word that it would take is not valid, so no
output depends on a register that reset does not clear. Until the first
swap after reset (section 5), every valid word is also taken as zero, so
``dout_data`` is zero while ``dout_valid`` follows ``din_valid``.

Because the rule acts on registers, a gap is not always the same as a word
of zero samples. With ``EQ_TAPS`` = 8, lane 0 of the first valid word after
an invalid word lacks the h(7) product of the last sample before the gap,
which reached it through the cleared transposed state. With 6 or 7 taps a
gap equals a word of zeros.

5 Tap combiner
==============

The combiner forms the 18 x ``SUB_TAPS`` subfilter coefficients of one raw
tap set into a shadow set, and copies the shadow set to the active set at
a frame boundary.

A ``tap_load`` presented in cycle 0 with ``tap_busy`` low and ``rst_n``
high is accepted. ``tap_set`` names the set (0 to 47) in the active bank,
at bank words 2s and 2s + 1. The combiner reads them in cycles 1 and 2,
forms the coefficients in cycle 4, and ``tap_pending`` is high from
cycle 5. ``tap_busy`` is high from cycle 1 until the swap. A ``tap_load``
while ``tap_busy`` is high is ignored, and so is a ``tap_set`` above 47
(``tap_busy`` stays low).

The swap word is the first word presented with ``din_valid``, ``din_sof``
and ``tap_pending`` all high in one cycle. It is the first word multiplied
with the new coefficients. ``tap_pending`` and ``tap_busy`` are low from
the next cycle. A short frame therefore never loads a half-written set,
whatever the spacing of start-of-frame words.

Products of words before the swap word, formed with the old coefficients,
still reach the first output words of the new frame through the transposed
state and the block delays. Output word i of the new frame (i = 0 for the
swap word) is exactly the result of the structure of section 3 in which
every product carries the coefficients that were active when its input
word was multiplied. Words i >= ``SUB_TAPS`` contain only new products.
Word 0 contains old products through D(P4 - P1 - P2), D(P2) and D(Ub2).
With ``EQ_TAPS`` = 8, word 1 also contains the old c1 product of word 0's
predecessor through those delays. With 7 taps the c1 taps of the groups
that reach word 1 are zero, so only word 0 is mixed. The reference model reproduces these
transition words, and the benches check them bit for bit.

6 Tap banks
===========

Each partition holds two 128x64 single-port SRAMs (``fakeram7_128x64``)
behind ``cdeq_sram_128x64``. Each holds 48 raw tap sets in words 0 to 95.
``bank_active`` names the bank that the combiner reads. Bank writes from
``bank_wr_en``, ``bank_wr_addr`` and ``bank_wr_data`` go to the other bank,
so a write never meets a combiner read on one SRAM.

``bank_active`` takes the value of ``cfg_bank_select`` at the end of each
cycle in which ``tap_busy`` is low and ``rst_n`` is high, so the roles
change only when the combiner is idle. An accepted ``tap_load`` reads the
bank named by ``cfg_bank_select`` in its own cycle. A bank write in a
cycle goes to the bank that ``bank_active`` does not name in that cycle,
and a bank write while ``rst_n`` is low is ignored.
If a bank write, a role change and an accepted ``tap_load`` fall in one
cycle, the write goes to the bank that is about to become active, and the
set read in cycles 1 and 2 includes it. The loader never does this,
because it writes only after every partition reports the commanded role.
While ``scan_en`` is high both SRAMs are disabled.

7 Top
=====

7.1 Data path
-------------

Each stream passes two port register stages on the way in (west column),
its partition, and two stages on the way out (east column). A word at the
``rx_`` pins in cycle t appears at the ``eq_`` pins in cycle
t + ``BLOCK_LATENCY``, which is ``STREAM_LATENCY`` + 4 (13 for
``EQ_TAPS`` = 6), against a limit of 14. While the sample domain is in
reset, ``rx_valid`` is ignored, and ``eq_valid``, ``eq_sof`` and
``eq_data`` are zero. ``eq_data`` and ``eq_sof`` of a stream are zero in
every cycle in which its ``eq_valid`` bit is low.

7.2 Tap library
---------------

Two 256x128 SRAMs (``fakeram_256x128``) behind ``cdeq_sram_256x128`` hold
one raw tap set per word. SRAM 0 holds streams 0 and 1, SRAM 1 streams 2
and 3, at word address {setting[6:0], stream[0]}. There are 128 settings
for each stream. AHB software reaches the words through ``LIB_ADDR``,
``LIB_CMD`` and ``LIB_DATA0`` to ``LIB_DATA3`` (Rishi-CDEQ ports and
registers, section 3).

7.3 Loader and refill
---------------------

The loader holds the commanded bank role R (reset 0), which drives
``cfg_bank_select`` of all four partitions. A write of ``REFILL`` with
FIRST starts a refill of the inactive banks (bank 1 - R) of all four
streams with settings FIRST to FIRST + 47, into sets 0 to 47. The refill
first waits until every partition reports ``bank_active`` = R. It then
reads each library SRAM once per cycle, alternating the two streams of that
SRAM, and writes one bank word per cycle into each of the four inactive
banks. The 96 words of each bank take 96 write cycles. After the last
write, R is inverted, and the refill ends when every partition whose
``tap_busy`` is low reports the new role. ``REFILL_DONE`` is then set and
``BANKS_VALID`` is high. From release 1.1 a partition whose combiner is
busy at that point (a stream that stopped while it held a pending set)
does not hold up the end of the refill. It keeps reading its old bank and
takes the new role at its own swap, since ``cfg_bank_select`` already
carries R. A ``REFILL`` write is refused with ERROR while any partition
reports a ``bank_active`` other than R, so a refill never writes a bank
that a combiner reads. In release 1.0 the refill waited for every
partition, and a stopped stream held it until a sample reset.

A library access from AHB takes one SRAM cycle, and it has priority. In
that cycle the loader holds its addresses and bank writes for both SRAMs,
so a refill takes 96 cycles plus one cycle for each library access that
meets it, plus the wait for the roles. A library write in cycle t is seen
by every refill read after cycle t, and by none before.

The cycles of a refill are listed in the following table. Cycle w is the
one in which the loader takes the ``REFILL`` write, and L is the cycle of
the last library read, w + 97 when no library access meets the refill. A
register is said to read a value from the first cycle in which a read
taken by the loader returns it.

=============================================== ===================
Step                                            Cycle
=============================================== ===================
``REFILL_BUSY`` reads 1                         w + 1
first library read                              w + 2 to w + 5
last library read                               L
last ``bank_wr_en`` at the partitions           L + 3
R inverted, ``ROLE`` reads the new value        L + 4
new ``cfg_bank_select`` at the partitions       L + 5
``REFILL_DONE`` and ``BANKS_VALID`` read 1,     L + 8 to L + 12
``REFILL_BUSY`` reads 0
=============================================== ===================

The first read is in w + 2 unless the sweep issued a load in cycle w - 2,
w - 1 or w, which puts it in w + 3, w + 4 or w + 5, because the loader
trusts the partitions' status only from the fourth cycle after a load
(section 7.4). The refill ends in L + 8 unless the swap word of a
partition falls in cycle L + 5 or later, which can delay the end by one
cycle for each such partition.

A sample reset sets R to 0 and clears ``BANKS_VALID``, so both banks count
as empty, and the sweep does not start until a refill has completed.

7.4 Sweep
---------

With ``SWEEP_ENABLE`` set and ``BANKS_VALID`` high, and no refill
running, the sweep issues ``tap_load`` with candidate FIRST_CAND to the
included streams, waits until every included stream has swapped, and then
dwells for DWELL + 1 frames of the counted stream, which is the
lowest-numbered included stream. It then loads the next candidate. After
LAST_CAND, it starts again at FIRST_CAND if ``SWEEP_LOOP`` is set, or else
stops, sets ``SWEEP_DONE`` and clears ``SWEEP_ENABLE``. ``SWEEP_LOOP`` is
read until the load of FIRST_CAND issues. A refill meets the
sweep when ``REFILL_BUSY`` and ``SWEEP_BUSY`` are high in one cycle. A
refill that meets the sweep at any point, the last candidate's dwell
included, makes it load FIRST_CAND once the refill has ended.
``SWEEP_DONE`` ends only a pass that no refill met. ``TAP_SELECT`` loads
one set into chosen streams while the sweep and refill are idle.

FIRST_CAND must not exceed LAST_CAND, and LAST_CAND must not exceed 47.
While ``SWEEP_ENABLE`` is set, a ``SWEEP_CFG`` write may change only SKIP.

The sweep runs from the cycle in which it issues its first load until it
stops, and ``SWEEP_BUSY`` reads 1 from the cycle after that load. A
``TAP_SELECT`` that the loader takes in the cycle of the first load, or
later while ``SWEEP_BUSY`` reads 1, is refused. While ``SWEEP_ENABLE``
waits for the first load, the sweep is idle.

From release 1.1 the field SKIP of ``SWEEP_CFG`` leaves streams out of the
sweep. Bit k set leaves stream k out, and SKIP = 0, its reset value, gives
the sweep of release 1.0, in which every stream is included and the dwell
counts stream 0. The rules are listed in the following table.

=============================== ==============================================
Event                           Rule
=============================== ==============================================
load                            SKIP is sampled. The candidate goes to the
                                streams with SKIP low, which are the included
                                streams until the next load. The load waits
                                until every stream with SKIP low has
                                ``tap_busy`` low.
SKIP bit set after the load     its stream leaves the swap wait and the dwell
                                at once. If it was the counted stream, the
                                dwell goes on with the next included stream,
                                and the words counted so far stand.
SKIP bit cleared after the load the stream stays out until the next load
no included stream left         the swap wait and the dwell end at once, and
                                the sweep goes on to its next load
SKIP = 0xF                      the sweep does not start, and a running sweep
                                stops (below)
=============================== ==============================================

A sweep stopped by SKIP = 0xF returns to idle in the cycle after the
``SWEEP_CFG`` write takes effect. ``SWEEP_ENABLE`` is cleared,
``SWEEP_BUSY`` falls, ``SWEEP_DONE`` is not set, so ``irq`` does not rise
for it, and ``SWEEP_STATUS`` keeps the last candidate loaded. A load
already issued completes at each stream's own swap. A ``CTRL`` write that
clears ``SWEEP_ENABLE`` stops the sweep as SKIP = 0xF does. A ``CTRL``
write that sets ``SWEEP_ENABLE`` while SKIP = 0xF starts nothing, and
``SWEEP_ENABLE`` is cleared in the next cycle.

The start-of-frame words of stream 0 are taken at its partition's input,
and those of streams 1 to 3 from a flop beside each stream's input port
register that holds the same word's valid and start of frame, so the
count sees every stream in the same cycle.

The loader takes each partition's ``tap_busy`` and ``bank_active`` through
registers, which ``STATUS`` reads as ``TAP_BUSY`` and ``BANK_ACTIVE``. It
trusts them only from the fourth cycle after a load (of the sweep or of
``TAP_SELECT``) or an inversion of R, and counts every stream as busy
until then. A load issues in the first cycle in which the sweep can load
and, as a read taken in that cycle would return them, ``SWEEP_ENABLE`` and
``BANKS_VALID`` are set, ``REFILL_BUSY`` is low, SKIP is not 0xF, and
``TAP_BUSY`` is low and trusted for every stream with SKIP low. The sweep
can load while it is idle, from the cycle after its dwell ends, and at any
point once a refill has met it. After an accepted ``TAP_SELECT``, a load
can therefore come up to three cycles later than ``TAP_BUSY`` alone would
allow.

The swap wait ends in the first cycle in which ``TAP_BUSY`` is low and
trusted for every included stream. From the next cycle the dwell counts
the words presented at the counted stream's partition input with both
``din_valid`` and ``din_sof`` high. The word that brings the count to
DWELL + 1 ends the dwell. The cycles of one candidate are listed in the
following table. Cycle n is the cycle of the load, s the cycle of the swap
word of the last included stream to swap, and d the cycle of the word that
ends the dwell.

=============================================== ==========================
Step                                            Cycle
=============================================== ==========================
``tap_load`` at the loaded partitions           n + 1, their cycle 0 in
                                                section 5
``SWEEP_STATUS`` reads the candidate            from n + 1
``TAP_BUSY`` of the loaded streams reads 1      from n + 3, two cycles
                                                after ``SWEEP_BUSY`` rises
                                                on a first load
earliest swap word                              n + 6
``TAP_BUSY`` of a stream reads 0                from two cycles after its
                                                swap word
swap wait ends                                  s + 2, while ``TAP_BUSY``
                                                is trusted
first word that the dwell can count             s + 3
next load                                       d + 1 at the earliest
=============================================== ==========================

8 Clocks and modes
==================

8.1 Clocks
----------

The clocks are listed in the following table. The names are the SDC
names at both levels.

=================== ================================== ======== =============== ================
Clock               Source                             Period   Uncertainty     Modes
                                                                (setup, hold)
=================== ================================== ======== =============== ================
``clk_sample``      port ``clk_sample`` (partition     909 ps   30 ps, 10 ps    func, capture
                    port ``clk``)
``clk_fabric``      port ``clk_fabric``                2.5 ns   75 ps, 10 ps    func, capture
``test_clk``        port ``test_clk``                  1.0 ns   30 ps, 10 ps    shift
``clk_shift0`` to   ``test_clk`` gated in counter      4.0 ns   30 ps, 10 ps    shift
``clk_shift3``      state 0 to 3
``clk_shift``       partition port ``clk``             4.0 ns   30 ps, 10 ps    shift
=================== ================================== ======== =============== ================

``clk_fabric`` is asynchronous to ``clk_sample``. ``test_clk`` runs at
1 GHz, and each shift phase at 250 MHz, which is the requirement's test
clock rate. Four phases 1 ns apart cannot be made from a 250 MHz clock with
flip-flops.

8.2 Shift phases
----------------

``cdeq_shift_clock`` synchronizes ``test_mode`` to ``test_clk`` in two
stages and holds a two-flop Johnson counter in state 0 while the
synchronized ``test_mode`` is low. The counter then steps through states
0, 1, 2, 3 (00, 01, 11, 10). Phase k is the ``test_clk`` pulse that a
clock-gate cell passes in counter state k, so each phase is a single 500 ps
pulse every 4 ns, the phases rise 1 ns apart, and all are low while
``test_clk`` is stopped low. Partition k shifts on phase k, and every top
flop shifts on phase 0.

``scan_phase`` is a register on ``test_clk`` that is high in the
``test_clk`` cycle in which phase 0 pulses. The tester times the scan
ports of partition k against the rising ``test_clk`` edge k cycles after
that cycle, and the scan ports of top chains against phase 0.

8.3 Clock controllers
---------------------

Each clock root has a controller ``cdeq_clock_ctrl`` built from clock-gate
cells: one for each partition, one for the top sample domain and one for
the top fabric domain. It passes the functional clock while ``test_mode``
is low, its shift phase while ``test_mode`` and ``scan_en`` are high, and
in capture (``test_mode`` high, ``scan_en`` low) only the functional
pulses that its capture enable allows.

8.4 Capture
-----------

There is one capture pulse generator for each functional clock. It
synchronizes ``scan_en`` once, on its own functional clock, in two
stages. ``CAPTURE_WAIT`` (8) cycles after the synchronized fall it raises
its enable for two cycles, launch and capture. The enable reaches every
controller of that clock through a pipeline of ``CAPTURE_PIPE`` (2) flops,
equal for all, so every root of one clock pulses in the same two cycles.
The generators, the controllers and the Johnson counter are not scanned.

A fall of ``test_mode`` clears both capture pulse generators, their
pipelines and the shift-phase control at once, and every controller passes
its functional clock again. A capture wait in progress is abandoned, and
no launch or capture pulse follows it, even if ``test_mode`` rises again
before the wait would have ended. After ``test_mode`` rises with
``scan_en`` low, the roots stay stopped until ``scan_en`` has risen and
fallen again.

The tester stops ``test_clk`` low before ``scan_en`` falls and raises
``scan_en`` again only after both capture pulses. In capture, ``scan_en``
is live: it is timed from its port into every scan-enable and test-enable
pin and bounded by ``set_max_delay`` (section 13.3).

8.5 Modes
---------

The modes are ``func`` (``test_mode`` 0 and ``scan_en`` 0 by case
analysis), ``shift`` (``test_mode`` 1 and ``scan_en`` 1) and ``capture``
(``test_mode`` 1, each domain on its functional clock, ``scan_en`` live).
Every SDC exists once for each mode and level.

9 Resets
========

Two resets enter the block, ``rst_sample_n`` and ``rst_fabric_n``, both
active low. Each is asserted asynchronously in a ``cdeq_reset_sync`` of its
own domain and released through its two stages. Two plain flip-flops of the
same domain follow, and every synchronous reset of that domain is taken
from the last, so both assertion and release reach the logic timed from
the clock. A reset pulse therefore acts on the logic from the third rising
edge after it starts (the fourth when it reaches the synchronizer just
after an edge), and for at least one cycle however short it is. The
logic leaves reset at the fourth rising edge of its clock after the port
is released, and the first sample that it takes is the one presented in
the cycle after that edge. ``ahb_hreadyout`` is high while
``rst_fabric_n`` is low, as AHB-Lite requires, and low from the release
until the fabric logic leaves reset, so a transfer presented in the first
cycle after the release waits and is then served. ``ahb_hresp`` is low
over the same span, from the fall of ``rst_fabric_n`` until the fabric
logic leaves reset, because the AHB slave's state machine runs on until
the domain reset reaches it and a response that it begins then is never
completed. In test mode the reset port replaces the synchronizer output.

The scanned logic has synchronous resets, because no ASAP7 scan flop has an
asynchronous one. Only the reset synchronizers, the clock controllers and
the shift-phase control use asynchronous-reset flip-flops. The partition
reset ``rst_n`` is synchronous to the partition ``clk`` and is driven by a
register of the top sample domain.

The outcome of each reset alone is listed in the following table.

================ ==============================================================
Reset            Outcome
================ ==============================================================
``rst_sample_n`` Sample-domain registers, the loader, the sweep and every
                 partition return to their reset values. Words in flight are
                 dropped, both banks count as empty, and words are taken as
                 zero until the first swap. ``rx_valid`` is ignored. An AHB
                 access that needs the sample domain gets ERROR while it is
                 in reset. From release 1.6 the bridge's sample side holds a
                 notice of the reset until the fabric side has acknowledged
                 it, ``BRIDGE.SAMPLE_RESET`` reads the notice, and no request
                 is performed before the acknowledge (Rishi-CDEQ ports and
                 registers, section 5). The fabric domain runs on. SRAM
                 contents survive.
``rst_fabric_n`` The AHB slave and the fabric side of the bridge return to
                 idle and no transfer is served. From release 1.6 a transfer
                 whose address phase completes after the release is served
                 after the logic leaves reset, and any other transfer that the
                 reset meets is dropped (Rishi-CDEQ ports and registers,
                 section 4). The sample domain runs on: a bridged access that
                 it had already taken completes on the sample side, and the
                 fabric side takes no new bridged access until the sample
                 side reports idle (Rishi-CDEQ ports and registers, section
                 5). SRAM contents survive.
``rst_n``        The partition's valid pipeline, combiner, bank role and
                 swap state return to their reset values.
================ ==============================================================

10 Floorplan and clocking
=========================

The four partitions are stacked south to north (``u_stream0`` to
``u_stream3``), all in R0, between a west column of input port registers
and an east column of output port registers. Samples enter at the west
edge and leave at the east edge without crossing another partition. The
south strip holds the AHB and test pins, the register file, the bridge,
the loader, the shift-phase control and the two library SRAMs. The channel
below each partition holds its clock controller beside its ``clk`` pin and
the pipeline flops of its bank and tap buses.

ASAP7 is a FinFET process with one fin direction, so every SRAM is placed
in R0, MX, MY or R180, never rotated by 90 degrees. A ``fakeram_256x128``
is 16.72 um wide and 84 um tall with its pins on the west edge, so the
library SRAMs stand upright in the south strip, with their pin edges
facing the loader.

Inside a partition data flows west to east: input register, pre-add,
subfilters, post-add, output register. The two bank SRAMs stand at the
south edge with their pin edge toward the tap combiner, and the
coefficient registers lie between the combiner and the subfilters.
Partitions use M1 to M6 for signals and power. The top routes signals on
M1 to M7 and crosses the partitions on M7 only. M8 and M9 carry power only.

The outlines are derived in section 13.

11 Power
========

Supply enters from bumps on a 50 um grid whose first bump is 25 um from
the die's south-west corner, alternating VDD and VSS in a checkerboard. A
bump is modelled as the M9 straps of its rail inside a 20 um square
centred on it, and those points are the only feed points. The top grid runs
M9 (vertical) and M8 (horizontal) as a full mesh of both rails, and M7
straps every 2.88 um across the die, which land on the partitions' M6
straps. The partition grid runs M1 and M2 rails and M5 and M6 straps,
with M6 straps as its supply pins. The partition's abstract gives each
supply pin as segments of one M5 strap pitch, so that the level above
takes the partition's current where it enters the M6 straps from below
rather than at the middle of each strap (run r14).

The static IR limit of 3% per rail at 1.25 times the workload's power is
2.4% at the workload's power, shared as 1.8% for the top (bumps to
partition pins and top cells) and 0.6% for the partition (pins to cells).
Each SRAM counts at no less than 1.5 mW (128x64) or 4 mW (256x128). The
same limits hold for shift, with every chain shifting random patterns.

The workload figure of each level is sign-off's own. Sign-off takes the
power at the typical corner from the block bench's workload run on the
level's final netlist, with extracted wires, and solves the drop from the
level's feed points. Each SRAM counts what its typical view gives on the
workload, raised to its floor. The parts of each level's workload power
are listed in the following table, with the SRAM figures of run r18b.

=================== ========================================================
Part                Power counted
=================== ========================================================
Cells               from the workload's activity
128x64 SRAM         as computed (3.09 mW, above the 1.5 mW floor)
256x128 SRAM        as computed (3.09 mW) and 0.92 mW added in the top's
                    sign-off configuration, 4.0 mW in all
Partition, at top   the partition's own sign-off run
=================== ========================================================

The shift figure of each level rests on the scan shift simulation of its
final netlist, in which every chain shifts random patterns on its phase and
the top's control flops and clock controllers run as in shift. The
simulator records the switching activity of every cell pin over 256 pulses
of every shift phase (1.024 us) from the middle of a load, and the power
analysis reads it with the level's extracted wires at the typical corner.
Clock pins take the activity of their clock. Apart from the nets of
macros and of the cells behind them (below), the check fails when more
than 1% of a level's nets have no simulated activity. The parts of each
level's shift power are listed in the following table.

=================== ========================================================
Part                Power counted
=================== ========================================================
Cells               from the simulated activity
Cells behind macros every pin changing once in each step (4 ns in the
                    partition, 1 ns at the top, where the four phases give
                    an edge every nanosecond)
SRAM                as computed, but at least its floor above
Partition, at top   the partition's own shift power, which includes a 5 fF
                    load on each output port
=================== ========================================================

The timing engine carries activity forward from ports and registers only,
so cells behind macros (cells fed only by SRAM or partition outputs,
directly or through other such cells) get no activity from the simulation
and are bounded as above. Nets driven by an SRAM or a partition are
counted in that part. The solver takes 1.25 times each part. The
partition is fed over its M6 supply pins and the top at its bumps, and
each rail's drop is held to 1.25 times the level's share (0.75% for the
partition, 2.25% for the top). The simulation has no delays, so glitches
are not counted.

12 Scan
=======

Every flop except the reset synchronizers, the clock controllers, the
capture pulse generators and the shift-phase control is a scan flop
(SDFH, which has only QN, so chains invert). Each partition has
``STREAM_CHAINS`` (16) chains and the top ``TOP_CHAINS`` (6), so the block
has ``SCAN_CHAINS`` (70) scan inputs and outputs. Partition k's chains are
``scan_in[16k+15:16k]``; the top's are ``scan_in[69:64]``. With
``EQ_TAPS`` = 8 the partition has 6,223 scan flops, 388 or 389 a chain,
and the top 2,278, 379 or 380 a chain, so all lengths lie within 3% of
each other. Chains stay
within one partition or the top, are stitched by placement after global
placement (in strips of the core, north and back south), and all lengths
lie within 10% of each other. Once the clock tree is built, each chain
keeps its members, its ports and its last flop, and its other flops are
ordered by clock-tree leaf: the leaves in nearest-neighbour order from
the chain's head, the last flop's leaf last, and the flops of a leaf in
nearest-neighbour order. A chain so leaves each leaf only once, and most
shift paths run between flops of one leaf net. The scan chain
description counts each chain's runs of one leaf, and ``make
scan-description`` fails unless they equal its leaves. No chain ends on a
synchronizer's first stage, and each top chain ends on a ``clk_sample``
register, since the functional and capture constraints time the scan
outputs on that clock. Clock gates are ICG cells with their test
enable on ``scan_en``. The scan ports stand in the RTL with outputs tied
low, and chains are inserted after synthesis.

13 Sizes and margins
====================

13.1 Equalizer length
---------------------

The partition was synthesized at each allowed length with the same
settings (run r01 in runs/). The counts are listed in the following table.

=========== ======== ======= ============= ==================
``EQ_TAPS`` Cells    Flops   Cell area     Off 27,000 cells
=========== ======== ======= ============= ==================
6           19,714   4,121   3,023 um2     -7,286
7           25,752   5,703   3,994 um2     -1,248
8           28,117   6,223   4,386 um2     +1,117
=========== ======== ======= ============= ==================

``EQ_TAPS`` = 8 comes nearest and is the design's length. It gives two
taps to 9 of the 18 subfilters, a latency of 10 cycles at the partition
and 14 at the block, both at their limits.

The requirements planned 11,000 cells at the top. With its function
complete (AHB-Lite slave and register file, tap library with its loader
and sweep, two port register stages each way, shift-phase control and
reset synchronizers) the top synthesizes to 5,838 cells, so its corrected
planned size is 5,800 cells, and the partition's is 28,100 at
``EQ_TAPS`` = 8. Neither is padded or cut. The sizes as built are listed
in the following table, from sign-off's figures of run r21 (commit
cd803fa). Logic cells are sign-off's count of the design's logic, and
placed cells every cell of the routed layout but fill, decap and taps,
so they also hold the buffers that repair, the clock trees and hold
repair add.

=========================== ============= ============= ===================
Figure                      cdeq_stream   rishi_cdeq    block
=========================== ============= ============= ===================
synthesized cells           28,119        5,838         118,314
logic cells, routed         28,102        5,830         118,238
placed cells, routed        30,932        10,967        134,695
flops                       6,223         2,313         27,205
=========================== ============= ============= ===================

The block's figures count the top once and the partition four times. The
requirements' estimate of about 119,000 cells matches the block's 118,238
logic cells; with the buffers of repair, the clock trees and hold repair
the block places 134,695 cells.

13.2 Partition port budgets
---------------------------

The partition's inputs come from top registers one column or channel away,
and its outputs go to top registers likewise. A budget is the part of the
period that is spent outside the partition, counted from the mean clock
arrival at the partition's registers, and every minimum delay is zero. The
budgets are listed in the following table. They are taken against
``clk_shift`` in shift and against ``clk_sample`` in the other modes.

======================== ============== ======== ======== ==================================
Pins                     Modes          Input    Output   Other end at the top
======================== ============== ======== ======== ==================================
``din_*``                func, capture  250 ps            stage-2 input register, west column
``dout_*``               func, capture           300 ps   stage-1 output register, east column
``bank_*``, ``tap_*``,   func, capture  400 ps   400 ps   pipeline flops in the channel
``cfg_*``
``rst_n``                func, capture  400 ps            reset register in the channel
``din_*``                shift          3.25 ns           as above, 3 ns later
``dout_*``               shift                   3.30 ns  as above, 3 ns later
``bank_*``, ``tap_*``,   shift          3.40 ns  3.40 ns  as above, 3 ns later
``cfg_*``, ``rst_n``
``scan_in``,             shift          2.0 ns   2.0 ns   block scan ports
``scan_out``
``scan_in``,             func, capture  600 ps   600 ps   block scan ports
``scan_out``
``scan_en``              capture        bounded           block port, section 13.3
======================== ============== ======== ======== ==================================

The ``din_`` budget holds the clock-to-output delay of the top register
(about 65 ps for ``DFFHQNx1`` in the slow-corner Liberty), a buffered
route across the 6 um column and the difference between the top
register's clock arrival and the partition's mean. It leaves 629 ps of the period, after 30 ps of
uncertainty, for the route from the pin to the input register. The
``dout_`` budget holds the route and the setup time of the top register,
and leaves 579 ps from the output register to the pin. The south-edge pins
get 400 ps, because the channel flops sit below the partition while its
pins spread along the whole 200 um edge.

In shift the top's registers run on phase 0 and partition k's on phase k,
so a path from a top register to partition 1, or from partition 3 to a
top register, has 1 ns of the 4 ns period. The shift budgets of these pins
therefore add 3 ns to the functional ones. They leave 720 ps inside the
partition on the west edge, 670 ps on the east edge and 570 ps on the
south edge, more than the functional budgets leave, so functional timing
covers these paths.

The scan ports of a partition are wired to block ports on the south edge.
In shift the tester takes 1.6 ns of the 4.0 ns phase period, and the route
from the block edge, up to about 200 um for ``u_stream3``, gets 0.4 ns, so
the partition budget is 2.0 ns. No scan data moves in the other modes, but
the ports are still timed, against ``clk_sample``, so that they need no
exception. The block budgets of 320 ps and 410 ps (section 13.4) plus
280 ps and 190 ps of route give 600 ps.

These figures are estimates until flat timing across both levels confirms
them.

13.3 Asynchronous inputs and crossings
--------------------------------------

Every path between ``clk_sample`` and ``clk_fabric`` and every path from an
asynchronous input is bounded by ``set_max_delay -ignore_clock_latency``,
and its hold is not checked. No clock groups are used, and no path is cut
for setup. The bounds are listed in the following table.

=========================================== =================== =================
Paths                                       Bound               Derived from
=========================================== =================== =================
``clk_fabric`` to ``clk_sample``            909 ps              sample period
``clk_sample`` to ``clk_fabric``            2.5 ns              fabric period
``rst_sample_n``                            909 ps              sample period
``rst_fabric_n``                            2.5 ns              fabric period
``scan_en`` in capture, block               5.0 ns              capture wait
``scan_en`` in capture, each partition      2.5 ns              capture wait
``test_mode`` in shift                      1.0 ns              ``test_clk`` period
=========================================== =================== =================

The bridge request enters a two-stage synchronizer in the sample domain.
The sample side takes the payload with the synchronized request, at the
second sample edge after the edge that first samples the request, or at
the first later edge at which the loader's partition status is settled
(section 7.4). A payload path shorter than two sample periods less the
setup time is therefore safe whatever the delay of the request, since the
payload holds while the request is high. One sample period bounds both
and leaves a full period of margin. Acknowledge, busy, the sample side's
reset notice and the interrupt enter two-stage synchronizers in the
fabric domain, and the fabric side takes the result at the second fabric
edge after the edge that first samples the acknowledge, so one fabric
period bounds them in the same way. From release 1.6 the acknowledge of
the reset notice enters a two-stage synchronizer in the sample domain.
The fabric side raises it one fabric period after it sees the notice and
raises no request while it sees it, so a request raised before then
reaches the sample side's synchronizer at least 1.59 ns (2.5 ns less the
909 ps bound) ahead of the acknowledge, more than a sample period. The
sample side takes requests again only once it has seen the acknowledge
and no request is high, so it refuses that request (Rishi-CDEQ ports and
registers, section 5). The clock bounds also hold scan paths between the
domains.

Each reset port clears its synchronizer asynchronously and, in test mode,
drives the domain reset register through the bypass. With a bound of one
period of its own clock, the domain reset register takes the assertion by
the second rising edge after the pulse starts. A reset therefore acts on
the logic from the third rising edge after it starts, or from the fourth
when it reaches the synchronizer only after the first edge.

In capture, the sample capture pulse generator takes the fall of
``scan_en`` into its first synchronizer stage at some rising edge e1 after
the fall reaches it. Its enable rises ``CAPTURE_WAIT`` + 1 cycles after
the synchronized fall, passes the ``CAPTURE_PIPE`` pipeline and opens the
clock gates, so the launch pulse comes at e1 + 12 periods, at least 10.9 ns
after the fall at the port. The fabric generator takes 12 fabric periods,
30 ns. ``scan_en`` is bounded by 5.0 ns from the fabric edge that launches
it, which includes its 1.25 ns port budget, so every scan-enable and
test-enable pin and every SRAM enable settles at least 5.9 ns before the
launch pulse. Of the 3.75 ns inside the block, the top takes up to 1.25 ns
to the partition pins and each partition 2.5 ns from its pin, so the
partition pins are due 2.5 ns after the launching edge.

No clock root pulses near either edge of ``scan_en``, so its hold is not
checked. The roots pass no functional pulse before the launch pulse, and
the tester raises ``scan_en`` only after the capture pulse. It must then
restart ``test_clk`` no earlier than 5.0 ns after the fabric edge that
launches the rise. The assertions ``sample_capture_wait`` and
``fabric_capture_wait`` in ``cdeq_shift_clock`` and
``capture_pulse_count`` in ``cdeq_clock_ctrl`` check the wait and the two
pulses in the testbench. The same argument covers the paths from
``scan_en`` into fabric-domain registers, which are timed against the same
clock as its port.

``test_mode`` is static in a test, but in shift it is left free, so that
its paths into the shift-phase synchronizer, the clock gates and the reset
bypass are timed. The shift-phase control takes ``test_mode`` through two
stages on ``test_clk``, and the first phase pulse comes two ``test_clk``
periods after the edge that first samples it. A bound of one ``test_clk``
period therefore leaves a period of margin on every other path from the
port.

13.4 Block port budgets in test modes
-------------------------------------

The block budgets of section 5 hold in func and capture. The budgets of
the test modes are listed in the following table.

================================== ============== ==================== ===============
Ports                              Modes          Clock                Budget
================================== ============== ==================== ===============
``rx_*``                           shift          ``clk_shift0``       320 ps
``eq_*``                           shift          ``clk_shift0``       410 ps
``ahb_*``, ``irq``                 shift          ``clk_shift0``       1.25 ns
``scan_in[63:0]``,                 shift          ``clk_shift<k>``     1.6 ns
``scan_out[63:0]``
``scan_in[69:64]``,                shift          ``clk_shift0``       1.6 ns
``scan_out[69:64]``
``scan_in``, ``scan_out``          func, capture  ``clk_sample``       320 ps, 410 ps
``scan_phase``                     all            ``test_clk``         400 ps
``test_mode``, ``scan_en``         func, capture  ``clk_fabric``       1.25 ns
================================== ============== ==================== ===============

In shift every functional port register of the top shifts on
``clk_shift0``, so the functional ports keep their budgets against that
phase. The chains of partition k (bits 16k to 16k + 15) are timed against
``clk_shift<k>``. ``scan_phase`` changes at every ``test_clk`` edge, so the
tester must strobe it within the same 1.0 ns cycle. It gets 400 ps, the
share of the period that the scan ports have in shift.

The budgets against ``clk_shift0`` count from the mean clock arrival at
its registers. At the top's own sign-off these are the top's registers;
in the flat design partition 0's registers count too, and they move the
mean. Where they arrive earlier than the top's registers, the mean moves
earlier and flat timing reads less hold at ``rx_*``, the AHB inputs and
``scan_in[69:64]`` than the top's sign-off does (15.6 ps at FF in run
r18). The layout flow therefore repairs hold at those ports in shift with
a margin equal to that move, derived behind the clock tree from what the
partition's views give. Partition 0's registers are counted at its clk
pin's arrival plus the middle of the view's earliest and latest insertion
at the pin's slew, and their number is taken from the netlist beside the
views (6,223). With *n* top registers at mean *m* and *k* partition
registers at arrival *a*, the mean moves by *k* (*a* - *m*) / (*n* + *k*),
and the margin is that move at FF where it is earlier, else zero.
Sign-off, the views and flat timing read the budgets unchanged.

On the layout of run r18b the derivation gave 11.9 to 13.1 ps against the
15.6 ps that flat timing measured. The view's insertion middle lies about
2.7 ps later than the mean of the partition's registers, and the flow's
extraction reads the top's mean about 2.3 ps earlier than sign-off's. The
ECO stage keeps 8 ps of hold on extracted wires, which covers that
difference, and flat timing checks the result.

13.5 Clocks and exceptions by mode
----------------------------------

Each mode keeps every clock that reaches a register in it, so that no
register is unclocked. The clocks and held values are listed in the
following table.

======== ============================================== ===================== ==========================
Mode     Clocks                                         Held by case analysis Free and bounded
======== ============================================== ===================== ==========================
func     ``clk_sample``, ``clk_fabric``, ``test_clk``   ``test_mode`` = 0,    resets
                                                        ``scan_en`` = 0
shift    ``test_clk``, ``clk_shift0`` to                ``scan_en`` = 1       resets, ``test_mode``
         ``clk_shift3``, ``clk_sample``, ``clk_fabric``
capture  ``clk_sample``, ``clk_fabric``, ``test_clk``   ``test_mode`` = 1     resets, ``scan_en``
======== ============================================== ===================== ==========================

The phases ``clk_shift0`` to ``clk_shift3`` are generated from
``test_clk`` on the outputs of the controllers' merge gates, phase k on
the controller of partition k and phase 0 also on the top sample and
fabric controllers. There they replace the functional clocks, which in
shift reach only the capture pulse generators. In func and capture,
``test_clk`` times only the shift-phase registers, and the clock arcs of
the shift gates are cut. In func the gates can't open, since their enable
needs ``test_mode`` high. In capture they open only while ``scan_en`` is
high, and the tester stops ``test_clk`` low before ``scan_en`` falls and
restarts it only after ``scan_en`` rises, so no phase pulse reaches a root
between the two shifts. ``capture_pulse_count`` checks that every root
gives exactly the two capture pulses there. Section 8.5 holds
``test_mode`` high in shift, and the constraints leave it free there
(section 13.3), which times more paths and removes none.

Every mode derates cell and net delays by 5% early and late. The SRAMs
have typical views only, so their arcs and setup checks are derated by
10%. Every input is driven by ``BUFx2_ASAP7_75t_R``, outputs are loaded
with 5 fF and the ``eq_`` outputs with 10 fF.

13.6 Partition outline
----------------------

The trial outline is derived from the synthesized cell area of 4,386 um2,
with 25% growth allowed for scan, the clock tree, repair, hold buffers and
taps, plus 722 um2 of the two bank SRAMs, at 48% of the core. At an
aspect of 4:1 this gives a core of 211 rows by 4,202 sites, 226.9 x 57.0
um (12,927 um2), and a die of 229.1 x 59.1 um. Placement without the clock
tree reaches 44.1% (run r03). After the clock tree, repair, hold buffers
and routing the cell area is 5,133 um2, 17% over synthesis, and the
routed partition fills 45.7% of its core (run r10).

The outline frozen at RTL freeze is derived from that routed area. Cells,
taps and bank SRAMs take 5,902 um2 after routing, so a core of 12,296 um2
is at 48%. With the 211 rows kept, the core is 3,997 sites wide, and the
outlines are listed in the following table.

============================ ========================== ==========================
Outline                      Trial (runs r03 to r14)    Frozen (runs r15 to r21)
============================ ========================== ==========================
partition die                229.068 x 59.130 um        217.998 x 59.130 um
partition core               226.908 x 56.970 um        215.838 x 56.970 um
routed utilization           45.7%                      48.0% (r17), 47.6% (r21)
block die                    273.348 x 269.730 um       262.278 x 269.730 um
============================ ========================== ==========================

The block die follows from the partition's outline as section 13.7
describes. With the scan chains ordered by clock-tree leaf (run r18b) the
partition needed half the hold cells of run r17, and its routed
utilization fell to 47.4%. On the stock flow (run r21) it is 47.6%.

13.7 Die
--------

The die is derived by the top's footprint script from the partition's
outline, 5.67 um channels (the planned 4.32 um rounded up to the grid that
keeps the partitions' pins on the top's tracks), 6 um port register
columns, a 9.72 um south strip and the two library SRAMs. Upright SRAMs
in a taller south strip would give 243.2 x 341.3 um; standing them in
R180 at the south end of a widened west column gives the smaller die
(run r04). With the SRAM pin column widened to 12.96 um to clear routing
congestion (run r09) the die was 273.3 x 269.7 um at the trial outline,
and it is 262.3 x 269.7 um at the frozen one. The frozen die and core
stand in the flow's settings, and the footprint script stops if its
derivation no longer gives them.

14 Spare cells
==============

Release 1.3 holds groups of spare cells in the free sites of the routed
partition and top, so that a later change of function can be made in the
metal and via layers alone. Every input of a spare is tied low by a tie
cell of its group, its outputs are open, and it takes the place of
filler cells only. No other cell moves or changes and no existing wire
changes. A spare counts apart from the design's cells in every size
figure while its output is open. Instance names begin with ``spare_g``
and the group's number, so that every count can tell an unused spare.

14.1 Free sites
---------------

The free sites of release 1.2 are the sites under filler cells. Decaps
and taps stay where they are. The following table gives them by region
(tests/free_sites.py on the final DEFs of run r26); an SDFHx1 slot is a
place for the chains' scan flop, which takes 25 sites.

=========================== =========== ======== ========== ============
Region                      free sites  um2      of rows    SDFHx1 slots
=========================== =========== ======== ========== ============
partition, west 27 um       81,639      1,190.3  77.4%      3,098
partition, SRAM bands       8,253       120.3    17.1%      126
partition, other bands      185,099     2,698.8  31.2%      4,477
partition, all              274,991     4,009.4  35.5%      7,701
top, south strip            130,405     1,901.3  94.2%      4,894
top, four channels          261,676     3,815.2  92.6%      9,597
top, west column            351,386     5,123.2  84.8%      12,045
top, east column            59,656      869.8    66.5%      1,638
top, all                    803,123     11,709.5 86.8%      28,174
=========================== =========== ======== ========== ============

The partition is full where the data flows. Beside the bank SRAMs, from
82 to 136 um, under a fifth of the rows is free, and the longest free run
there holds two flops. The top's rows are mostly free, since its logic is
a few thousand cells in the columns, the channels and the south strip.
Sites are scarce for a group's pins rather than its cells: in the
partition most M2 tracks over a free run carry wires, so a spare is
placed only where each of its pins is crossed by a free M2 track and its
own M2 shapes are clear of wires by a track, and on no M1 wire.

14.2 Group
----------

Each group holds the cells in the following table, all of one flavor. The
two flops are the chains' own scan flop, so that a flop that is used is
spliced into a chain, and every flop stays scanned. The tie-high cell has
no load until a change needs a 1, such as an OR-AND gate used as an OR.
The design holds each tie cell to 16 loads, so the group's 25 inputs
need two tie-low cells.

=========== ============== ===== ====== ===========================
Kind        Cell           Sites Inputs Tied by
=========== ============== ===== ====== ===========================
flop0/1     SDFHx1         25    4      tielo0 (D, SI, SE, CLK)
oa21        OA21x2         7     3      tielo1
maj         MAJx2          9     3      tielo1
buf         BUFx2          5     1      tielo0
inv         INVx2          4     1      tielo0
nand2       NAND2x1        6     2      tielo1
nor2        NOR2x1         6     2      tielo1
ao21        AO21x1         6     3      tielo1
xor2        XOR2x1         12    2      tielo1
tielo0/1    TIELOx1        3     -      10 and 15 loads
tiehi       TIEHIx1        3     -      none
=========== ============== ===== ====== ===========================

A group is 13 cells, 114 sites and 1.66 um2. Most free runs are of
two-site fillers, so cells of an odd number of sites are placed in
abutting pairs (the flops, the OA21 and the MAJ, the tie-low cells, and
the buffer with the tie-high).

14.3 Count and spread
---------------------

Every placed logic cell lies within 25 um (partition) or 50 um (top),
Manhattan, of a whole group: its centre is within that distance of the
centre of every cell of the group, so that any kind is in reach. The
groups are chosen as a cover of the logic cells. A candidate centre is a
free run that holds a flop, and its reach is the bar less the distance
from it to the farthest cell of a group placed there alone. The
candidate that reaches most uncovered logic cells is taken until all
are covered, and one that the others make redundant is dropped. Logic
weights the choice, so at the top the groups follow the columns,
channels and strip.

In the partition, 57 um high, a reach of about 23 um needs three rows of
groups about 25 um apart, so the cover takes 23 to 26 groups. One per
cent of the 30,932 logic cells, 13 cells a group, gives 24 groups. The
placed cover takes 26 groups (338 cells, 1.09% of the logic cells),
since near the SRAMs a group spreads over several rows.

At the top, the plan's twelve groups assumed logic beside the clock
controllers only. The channels carry repeaters and pipeline flops along
their whole 218 um, and the south strip its port buffers. A 50 um bar
then needs about three groups a channel, three or four in each column
and four in the strip: the cover takes 21 groups (273 cells), against
the 140 to 160 cells first estimated.

=============== ====== ===== ======== ================= =================
Level           Groups Cells of logic worst distance    at percentile 90
=============== ====== ===== ======== ================= =================
cdeq_stream     26     338   1.09%    24.92 um (25)     20.49 um
rishi_cdeq      21     273   2.44%    49.79 um (50)     41.28 um
=============== ====== ===== ======== ================= =================

14.4 Flavor
-----------

Spares in the partition are LVT, since all its logic runs on the sample
clock. At the top a group is RVT where most flops within its reach are
clocked by ``clk_fabric`` (2 groups, in the south strip beside the register
file and the AHB ports) and LVT elsewhere, beside the loader, the channel pipeline
flops, the port registers and the clock controllers (19 groups).

14.5 Size and power
-------------------

Spares take 43.2 um2 of the partition (0.35 points of utilization) and
34.9 um2 of the top. The partition's utilization is 47.61% without them
and 47.96% with them.

At the power corner (TT) a group leaks at most 19.2 nW in LVT and 2.0
nW in RVT, in the state of its inputs that leaks most (each flop 3.2 nW
of it). The partition's spares add 0.0005 mW of leakage and the top's
0.0004 mW. Their inputs are constant and their clock still, so they
draw no switching power; their tie wires (200 um in the partition, 156
um at the top, 0.185 fF/um) add at most their capacitance to their
neighbours' load, counted as if every neighbour switched like a clock
at 1.1 GHz and 0.7 V: 0.0200 and 0.0156 mW. The goals of both levels
are release 1.2's figures plus these, and the top's total also takes
the four partitions' 0.0205 mW each.

15 Functional ECO 4
===================

Release 1.4 adds CMD_REFUSED (``IRQ_STATUS`` [2]) and its enable
(``IRQ_ENABLE`` [2]), as Rishi-CDEQ ports and registers, sections 3, 4 and 6, give them.
The change is made on the routed top of release 1.3 in the metal and via
layers alone, on its spare cells: no cell is added, removed, moved or
resized, and the partition is that of release 1.3.

15.1 Function in gates
----------------------

The loader answers a write with ERROR in the cycle in which the bridge's
``request_valid`` is high, and the bridge loads ``result_error`` at the
end of that cycle. CMD_REFUSED is set at the same edge, from the D net
of ``result_error`` gated by a decode of a ``REFILL`` or ``TAP_SELECT``
write. At address 4 or 6 the register file and the library do not
answer, so that D net is the loader's own refusal there and no other
ERROR can reach the flag. The two bits are held in spare flops with a
synchronous reset made in gates:

- set = ``request_valid`` and ``request_write`` and (address 4 or 6) and
  the D net of ``result_error``;
- status next = reset_n and (set or (status and not (write of
  ``IRQ_STATUS`` with bit 2 high)));
- enable next = reset_n and (bit 2 of the write data if ``IRQ_ENABLE``
  is written, else enable);
- ``irq`` next = its old D net or (reset_n and status and enable);
- the read path ORs (``request_valid`` and ((address 2 and status) or
  (address 3 and enable))) into bit 2 of ``result_rdata``.

The last term is joined at the early inputs of the OAI21 that forms
``result_rdata[2]``'s D (Y = not ((A1 or A2) and B)): both A pins move to
(A1 or A2) and not T, which gives Y or T, and the late data pin B keeps
its net. ``result_rdata[2]``'s setup path therefore gains no gate.

15.2 Tapped nets
----------------

Every input of the patch is a net of the routed netlist of release 1.3.
Its function was found by evaluating the netlist's cells over the bridge
registers they depend on, and its worst setup slack at SS is that of
release 1.3's flow timing before the change. The address bits 4 and 5
are taken through an AND3 that already forms them with
``request_valid``: their own nets lie on the top's worst path
(``request_address[5]`` to ``tap_set[20]``, 37 ps), where a tap cost the
top 3 ps in a first routing.

=================== ======================================== =========
Net                 Function                                 Slack, ps
=================== ======================================== =========
``eco1__06059_``    D of ``u_bridge.result_error``           170
``eco1__04187_``    not a5 and not a4 and ``request_valid``  312
``_00193_``         not a3 (QN of ``request_address[3]``)    142
``_00192_``         not a2 (QN of ``request_address[2]``)    123
``_03865_``         a0                                       142
``_04029_``         ``request_write``                        650
``_03886_``         not (address 2)                          184
``_03888_``         not (address 3)                          199
``eco1__04415_``    not (write of ``IRQ_STATUS``)            288
``_04485_``         not (write of ``IRQ_ENABLE``)            327
``net6264``         not ``request_wdata[2]``                 388
``net884``          not ``request_valid``                    159
``net2123``,        sample reset_n, tree nets beside groups  1,751
``net2128``,        g18, g05 and g08
``net4318``
``net2889``         D of ``u_loader.irq`` (intercepted)      241
``net607``,         A1 and A2 of ``_07406_`` (intercepted)   2,171 and
``_03854_``                                                  160
=================== ======================================== =========

15.3 Cells and groups
---------------------

The patch takes 21 gates and both flops of four LVT groups, chosen as the
groups nearest the loader's interrupt flops and the bridge's registers.
Three groups lie in the west column beside them. A fourth group was
needed because each group holds one AO21, one OA21 and one MAJ, and the
patch needs 12 such gates (five ANDs, four OA21 and two AO21 functions
and one OR of the read path folded into an AO21); the nearest further
LVT group is g05, 68 um north-west of the interrupt flops. Its gates form
the enable's next state, whose inputs arrive early. A MAJ or AO21 with
one input left on its tie-low net is an AND of the other two.

===== ============== ================================== ==================
Group Distance from  Spares used                        Functions
      interrupt flop
===== ============== ================================== ==================
g18   9.2 um         flop0, flop1, ao21, maj, oa21,     status and enable
                     inv, xor2, nand2, nor2, buf        flops, set, read
                                                        of enable, S and E
g00   18.9 um        nor2, maj, ao21, oa21, inv, xor2,  set, clear, read
                     nand2                              of status
g08   23.9 um        oa21, ao21, maj                    read gate, ``irq``,
                                                        address decode
g05   68.8 um        nor2, maj, oa21                    enable next state
===== ============== ================================== ==================

The gates by function are listed in the following table, with the group
distances g18 to g00 of 30 um, g00 to g08 of 42 um, g18 to g08 of 72 um
and g18 to g05 of 68 um.

==================== ===== ===== =================================================
Gate                 Group Cell  Function
==================== ===== ===== =================================================
refused_addr_low     g00   NOR2  a2 and not a0 (from not a2 and a0)
refused_addr_mid     g08   MAJ   ``request_valid`` and not a5, a4, a3
refused_addr         g18   AO21  ``request_valid`` and address 4 or 6
refused_write        g18   MAJ   and ``request_write``
refused              g00   MAJ   and the D net of ``result_error``: the set
status_next          g18   OA21  reset_n and (set or status_kept), to flop0 D
status_kept          g00   OA21  status and not (write of ``IRQ_STATUS``
                                 with bit 2 high)
status               g00   INV   status, from flop0 QN
enable_write_one     g05   NOR2  write of ``IRQ_ENABLE`` with bit 2 high
enable_kept          g05   MAJ   enable and no write of ``IRQ_ENABLE``
enable_next          g05   OA21  reset_n and (either), to flop1 D
enable               g18   INV   enable, from flop1 QN
irq_both             g18   NOR2  status and enable, from both QN
irq_both_far         g18   BUF   drives the 72 um wire to g08
irq_next             g08   AO21  old D of ``u_loader.irq`` or (reset_n and
                                 both), to ``u_loader.irq`` D
address_2            g00   XOR2  address 2 (inverter, B on tie-high)
read_status_n        g00   NAND2 not (address 2 and status)
address_3            g18   XOR2  address 3 (inverter, B on tie-high)
read_enable_n        g18   NAND2 not (address 3 and enable)
read_miss            g00   AO21  not T: both NANDs high, or
                                 ``request_valid`` low
read_gate            g08   OA21  (A1 or A2) and not T, to both A pins of
                                 ``_07406_``
==================== ===== ===== =================================================

Flop0 of g18 follows ``u_loader.irq_status[1]`` in its chain and flop1
follows ``u_loader.irq_enable[0]``. Both anchors are on the leaf
``clknet_leaf_8_clknet_region_west_07371`` of the loader's clock and
gating, so each flop takes that leaf and its anchor's scan enable net,
and every chain still visits each leaf once. Two chains grow by one flop.

15.4 Setup budgets
------------------

Each new path is budgeted at SS before routing at about 70 ps for each
50 um of wire between groups (an AO21x1 LVT driving 9.3 fF) and 30 ps for
each gate, from the arrival of its source. The measured figures are the
level's flow timing on extracted wires after the stage (run r33), at SS
for setup and FF for hold. The first path has 170 ps of slack up to
``result_error``'s D net.

====================================== =========== ====== ======== ========
Endpoint and critical source           Wire, gates Budget Setup    Hold, FF
====================================== =========== ====== ======== ========
flop0 D, from ``result_error``'s D     30 um, 2    100 ps 57.8 ps  101.4 ps
flop0 D, from the address decode       175 um, 5   395 ps 173.2 ps -
flop1 D, from ``request_address``      136 um, 2   250 ps 203.7 ps 111.8 ps
``u_loader.irq`` D, from flop0, flop1  96 um, 3    225 ps 158.0 ps 100.7 ps
``result_rdata[2]`` D, A pins          72 um, 5    250 ps 144.3 ps 72.9 ps
``result_rdata[2]`` D, data pin B      none        0 ps   55.8 ps  -
====================================== =========== ====== ======== ========

The data pin of ``result_rdata[2]`` held 55.2 ps before and 55.8 ps
after. Each spliced flop's scan input follows its anchor on the same
leaf by about 11 um, with 89 to 94 ps of hold at SS and 35 to 37 ps at
FF.

15.5 Change list
----------------

The stage routes every net of the change list: the 25 new nets (the 21
gate outputs, the two flops' outputs, which are also the splice nets, and
the tie-high nets of g00 and g18) and the 29 existing nets whose pins
change: the 15 tapped nets and reset nets that gain a load, the three
intercepted nets (``net2889``, ``net607`` and ``_03854_``) that lose one,
the seven tie nets whose loads leave them, the clock leaf that gains two
sinks, the two anchors' scan enable nets, and the two anchors' QN nets,
which now feed the spliced flops' scan inputs. That is 54 nets.

The change list is routed with every other wire held, then the layout is
checked with all wires back on their nets. A neighbour in a fault, or
with a wire within 0.1 um of one, is freed and routed again with the
faulted nets, and clock nets other than the leaf are never freed. In the
release 1.3 trial a change of 6 nets routed 18; the goal is therefore the
change list and two neighbours for each of its nets, 162 nets. Sign-off
counts 86 (run r33).

15.6 Leakage and power
----------------------

The patch adds no cell. Its 23 spares were counted in release 1.3's
leakage in their tied state, and a group leaks at most 19.2 nW in the
state that leaks most (section 14.5), so leaving the tied state adds at
most 0.00004 mW to the top's 0.26967 mW: the goal is 0.2698 mW. The new
wires hold 150 fF, the tapped nets gain 109 fF and the moved neighbours
54 fF on sign-off's extraction; were all of it to toggle like a clock
at 1.1 GHz and 0.7 V it would draw 0.169 mW, and the two flops' clock
pins at most 0.010 mW more. The power goal is release 1.3's 126.804 mW
plus these, 126.99 mW.

16 Functional ECO 5
===================

Release 1.5 changes the domain bridge, the AHB slave and the loader, as
Rishi-CDEQ ports and registers, sections 4 to 6, give them. The change is
made on the routed top of release 1.4 as a functional ECO that adds and
removes cells, and the partition is that of release 1.3. The patch
replaces the input cones of 87 registers and adds five registers. The 21
spare groups of the top hold 168 gates and 42 flops, and the two groups
in the south strip beside the AHB slave hold 16 gates and 4 flops, so a
change on the spares alone was not attempted.

16.1 Function
-------------

The changes are the following:

- The bridge's sample side decides every request that is raised. In
  reset it sets the acknowledge to the synchronized request and answers
  with an error, which a register of its own (``reset_error``) holds
  beside the access's result, and an answer given before the reset keeps
  its result. The fabric side no longer ends an access on the
  synchronized sample reset. A request is taken only while the loader's
  partition status is settled (section 7.4), which the loader gives the
  bridge as ``settled``.
- The AHB slave's address registers load only for a transfer that the
  state machine takes, or while the logic is in reset. A transfer whose
  data phase is open and that has not been passed to the bridge is
  pending (register ``pending``). One still pending when the domain
  reset ends is held (``held``, with its decoded error and space in
  ``held_error`` and ``held_fabric``), and the state machine takes it in
  its first cycle out of reset, with ``hreadyout_q`` low until then.
- The loader ends a pass without the wait of a load that it does not
  issue. SWEEP_DONE is set and SWEEP_ENABLE cleared when the last dwell
  is over. The state register keeps its function of release 1.4, so
  where an included combiner is still busy the sweep returns to idle in
  the next cycle, through SWEEP_ENABLE.

16.2 Patch
----------

The patch is found by comparing the synthesized netlists of releases 1.4
and 1.5 register by register, and each changed register's whole input
cone is copied from the new netlist into the routed database. The
following table gives the patch and the stages that place and close it
(run r35).

================================================ =========
Item                                             Count
================================================ =========
registers whose input cone is replaced           87
new registers (``held``, ``held_error``,         5
``held_fabric``, ``pending``, ``reset_error``)
gates of the copied cones                        297
buffers that carry the patch's loads on base     164
registers' nets
base gates removed, once they drove nothing      248
cells added by placement repair                  24
cells added by the closing stage's repair        148
cells added in all                               638
================================================ =========

A register whose name differs between the netlists only in the kind of
register that synthesis inferred is matched by its name without that
suffix (23 registers). Random patterns can miss a change of one term of
a wide condition, so the sweep's enable and the interrupt bit SWEEP_DONE
are named to the patch as changed. The refill's state register is named
as kept: synthesis rebuilt its cone from other registers with the same
values, and its copy missed setup by 468 ps. Equivalence of the final
netlist with the synthesized RTL of release 1.5 proves the patch whole.

16.3 Placement and closing
--------------------------

Every base cell keeps its place and master. The new cells are placed at
the mean of what they connect, with four free sites beside each, since
without them the patch gathered in the west column beside the loader and
the bridge and left 1,295 faults to the router. Each base register that
feeds the patch drives a buffer of its own placed beside it, which drives
the patch's loads, so that the base's paths on that net keep their load:
without them the loader's tap load path missed setup by 16 ps. The
closing stage reads the extracted wires, buffers the nets that new cells
drive where their slew exceeds the limit less 20%, and repairs setup and
hold on new cells alone.

16.4 Goals
----------

ECO 1's stages added 1.31 times its patch of 400 cells, and its goal
allowed 1.6 times the patch. The same allowance on this patch of 466
cells (the cones, the registers and the tap buffers) gives 746 cells.
The stage routes 800 nets again, and with two neighbours for each the
goal for rerouted nets is 2,400.

The cells added, less those removed, leak 0.00054 mW by the mean leakage
of their typical views, against 0.26967 mW for release 1.4's top, so the
leakage goal is 0.2703 mW. Were the 638 added cells, with about 3 fF of
pin and wire each, to toggle like a clock at 1.1 GHz and 0.7 V, they
would draw 1.05 mW, so the power goal is release 1.4's 126.815 mW plus
that, 127.87 mW.

17 Functional ECO 6
===================

Release 1.6 changes the AHB slave and the domain bridge, as Rishi-CDEQ
ports and registers, sections 4 to 6, give them. The change is made on
the routed top of release 1.5 as a functional ECO that adds and removes
cells, with the stages of ECO 5, and the partition is that of release
1.3.

17.1 Function
-------------

The changes are the following:

- The AHB slave loads every address phase that completes. One that
  completes while the state machine is busy, which only a reset of the
  bus allows, sends the state machine back to idle and is taken in the
  next cycle (``held``). A two-bit register (``load_age``) counts the
  edges since the last address phase, up to three, and a transfer still
  pending when the domain reset ends is held only if its address phase
  completed at one of the last four edges, which are the edges after the
  release of ``rst_fabric_n``. ``hreadyout_q`` leaves reset low only for
  such a transfer.
- The bridge's sample side raises its reset notice (``notice``, with its
  inverse ``notice_clear`` as the register that the fabric side
  synchronizes) at the first edge of its domain reset and drops it once
  the synchronized acknowledge is high. The fabric side acknowledges
  (``notice_ack``) one cycle after it sees the notice, and the sample side
  synchronizes the acknowledge in ``u_notice_ack_sync``. ``armed`` is set
  only once the notice is done. A reset that meets a high acknowledge
  waits for it to fall before it raises the notice again.

17.2 Patch
----------

The patch is found, as in section 16.2, by comparing the synthesized
netlists of releases 1.5 and 1.6 register by register, and each changed
register's input cone is copied into the routed database. The following
table gives the patch and the stages that place and close it.

================================================ =========
Item                                             Count
================================================ =========
register ends whose input cone is replaced       33
new registers (``load_age`` [1:0], ``notice``    8
[1:0], ``notice_clear``, ``notice_ack``, two
stages of ``u_notice_ack_sync``)
gates of the copied cones                        95
buffers that carry the patch's loads on base     29
registers' nets
base gates removed, once they drove nothing      66
cells added by placement repair                  3
cells added by the closing stage's repair        38
cells added in all                               173
================================================ =========

Registers that ECO 5 left in the layout under the names of release 1.4's
netlist, where release 1.5's synthesis inferred another kind of register,
are matched to the layout by their names without that suffix. The
synchronizer's second stage has only new registers in its cone and is
placed at the mean of them. Equivalence of the final netlist with the
synthesized RTL of release 1.6 proves the patch whole.

17.3 Placement and closing
--------------------------

Placement is that of section 16.3. The closing stage holds the nets that
base cells and ports drive through the whole repair, so it sizes and
buffers the ECO's own nets alone. Without that hold its setup repair,
started by a base path of ECO 5 that its own timer reads 2.5 ps short and
sign-off 11.8 ps clear, buffered every base path under its 25 ps margin
and added 79 cells, 48 of them on paths that the ECO does not touch.

17.4 Goals
----------

The patch holds 132 cells (the registers, the cones and the tap
buffers). As for ECO 1 and ECO 5, the ECO may add 1.6 times its patch,
211 cells. The ECO stage routes 224 nets again. With two nets for each of
the 79 cells that the allowance leaves for repair, and two neighbours for
each net, the goal for rerouted nets is three times 382, 1,146.

The cells added, less those removed, leak 0.000076 mW by the mean of
their typical views' leakage states. On ECO 5, sign-off measured 1.42
times that estimate, so the leakage goal is release 1.5's 0.27043 mW plus
0.00011 mW, 0.2706 mW. Were the 173 added cells, with about 3 fF of pin
and wire each, to toggle like a clock at 1.1 GHz and 0.7 V, they would
draw 0.28 mW, so the power goal is release 1.5's 126.84 mW plus that,
127.12 mW.

18 Functional ECO 7
===================

Release 1.7 changes the AHB slave's response in the cycles around a
fabric reset, as Rishi-CDEQ ports and registers, section 4, gives it. The
change is made on the routed top of release 1.6 as a functional ECO, with
the stages of ECO 6, and the partition is that of release 1.3.

18.1 Function
-------------

``ahb_hresp`` is the slave's response register gated by the release
stage of the fabric reset synchronizer and by the domain reset, the same
terms that hold ``ahb_hreadyout`` low from the release until the logic
leaves reset. The release stage falls with the port, so the port reads
OKAY from the fall of ``rst_fabric_n``. The state machine is unchanged:
an ERROR that it begins in the two or three cycles before the domain
reset reaches it is cleared by that reset, and none of it is shown.

18.2 Patch
----------

The patch is found as in section 16.2. The response register keeps its
name, so that it keeps its cell, and the one changed end is the port,
whose new cone of three inverters and an AND gate feeds the port's output
buffer. The following table gives the patch and the stages that
place and close it.

================================================ =========
Item                                             Count
================================================ =========
ends whose input cone is replaced (the port)     1
gates of the copied cone                         4
buffers that carry the patch's loads on base     3
registers' nets
base gates removed, once they drove nothing      2
cells added by placement and closing repair      0
cells added in all                               7
================================================ =========

The new cells are placed at the mean of the registers and the port that
they join. Equivalence of the final netlist with the synthesized RTL of
release 1.7 proves the patch whole.

18.3 Goals
----------

The patch holds 7 cells. As for ECO 1, 5 and 6, the ECO may add 1.6
times its patch, 11 cells. The ECO stage routes 10 nets again. With two
nets for each of the 4 cells that the allowance leaves for repair, and
two neighbours for each net, the goal for rerouted nets is three times
18, 54.

The cells added, less those removed, leak under 0.000001 mW by the mean
of their typical views' leakage states, so the leakage goal is that of
ECO 6, 0.2706 mW, against release 1.6's 0.27056 mW. Were 11 cells, with
about 3 fF of pin and wire each, to toggle like a clock at 1.1 GHz and
0.7 V, they would draw 0.018 mW, so the power goal is release 1.6's
126.86 mW plus that, 126.88 mW.
