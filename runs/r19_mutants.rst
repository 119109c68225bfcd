=====================================
r19c: the top's surviving mutants
=====================================

Run r05 left two survivors of the top's mutant draw, and a third mutant
that was said to show only at a 3 ns sample period. Sign-off's mutant run
of the top was repeated with its own ``--only design,bench,mutants``
folder, on commit a855551 and on the tree of commit 44a19ee. The draw is
the same in both, so the survivors keep their numbers.

1 Wait counter of the sample capture generator
==============================================

Without its reset, ``sample_wait`` runs on through function mode and
rests at its end count, so it differs only when ``test_mode`` falls during
a capture wait and rises again before the wait would have ended. The
specification left that case open. It now says that a fall of
``test_mode`` abandons the wait (section 8.4), which is what the
generators' reset does, and the testmode run ends with such a case: with
the roots stopped in traffic, ``scan_en`` falls, ``test_mode`` falls three
sample edges later for two functional cycles, and no root may pulse until
``scan_en`` has risen and fallen again. In the mutant the counter reaches
its enable and the roots pulse twice:

::

   BENCH FAIL at 4216.940 ns: eq_ outputs changed with the roots stopped and scan_en steady

On the RTL the ports showed the capture abandoned, but the RTL's own
assertions ``sample_capture_wait`` and ``fabric_capture_wait`` fired 9
cycles after the synchronized fall of ``scan_en``, because their history
ran on through the fall of ``test_mode``:

::

   [4215000] %Error: cdeq_shift_clock.sv:204: Assertion failed in rishi_cdeq_tb.dut.u_shift_clock.sample_capture_wait: sample capture enable off its wait

They now look back only over cycles since ``test_mode`` rose. Their
counters are read by the assertions alone, so the synthesized netlist is
unchanged (same checksum), and every run of the bench passes.

2 Test enable of the shadow-set clock gate
==========================================

With ``scan_en`` inverted at its SE pin, the shadow-set gate is open in
every cycle and reloads the coefficients that the raw tap registers
already hold. Those registers load only after an accepted ``tap_load``,
so the active set never takes a different value, and no port shows the
mutant with ``scan_en`` low. A check on the gate's output clock catches
it, as a checker bound to the clock-gate cell did, but the design check
refuses both, and the mutant and gate-level runs flatten the design:

::

   fail bench/inside: 1 places where the bench reaches inside the design: tb/rishi_cdeq_tb.sv:2286 bind ICGx1_ASAP7_75t_R

The mutant stays a survivor, with that reason.

3 Wait of the bridge after a fabric reset
=========================================

The restart wait of the bridge stuck at done (mutant 108 of the control
draw) is proved equivalent by sign-off. The slave takes the write data in
the first cycle of the data phase and raises the request two cycles
later, so the first transfer after a fabric reset reaches its start in
the cycle in which the wait ends. The resets and reset_edges runs pass
with and without the mutant at sample periods of 2 to 7 ns, so the
statement of run r05 that it shows at 3 ns no longer holds. The
specification fixes ``clk_sample`` at 909 ps in any case. The restart wait
is redundant logic, which is listed.

4 Results
=========

The mutant figures are listed in the following table.

=============================== ============= ============= ==============
Figure                          r05           r19c, before  r19c, after
=============================== ============= ============= ==============
all mutants caught              28 of 30      28 of 30      29 of 30
control mutants caught          20 of 20      20 of 20      20 of 20
control, proved equivalent      2             2 (92, 108)   2 (92, 108)
survivors                       17, 18        17, 18        18
bench runs on RTL               8 pass        9 pass        9 pass
=============================== ============= ============= ==============

The new testmode check was not run on the netlists in this run; the
sign-off of run r20 runs it there.
