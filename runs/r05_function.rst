=====================================
r05: benches, coverage and mutants
=====================================

Sign-off's function checks ran on both levels at commit 36c86b4
(``EQ_TAPS`` = 8), each with ``--only`` and a folder of its own.

===================== ======================== ========================
Check                 cdeq_stream              rishi_cdeq
===================== ======================== ========================
lock, design          pass                     pass
bench                 7 runs pass              8 runs pass
throughput            6.000 samples a cycle    24.000 samples a cycle
latency               10 cycles                14 cycles
coverage              pass                     pass
mutants, all          29 of 30 (96.7%)         28 of 30 (93.3%)
mutants, control      20 of 20 (100%)          19 of 20 (95%)
===================== ======================== ========================

After the bench's new checks and the slave fix below, the top's mutant
run gives 28 of 30 (93.3%) and 20 of 20 in control logic, two further
control mutants being proved equivalent; survivors 17 and 18 of the
following table remain.

The first mutant run of the top failed before any mutant was drawn: with
no mutant on, every run failed on the RTL as the mutation harness reads
it.

::

   ahb: BENCH FAIL at 708.070 ns: read of 134: 00000000, expected ffffffff under mask ffffffff
   library: BENCH FAIL at 3080.570 ns: library word 000: 000000000000000000000000be7100cb, ...

Writes to ``LIB_DATA1`` to ``LIB_DATA3`` were lost, so every library word
kept only its low 32 bits. The staging register had been written through
an indexed part-select (``library_data[32*data_word +: 32]``), which that
reading turned into writes of word 0 alone. The register is now four
32-bit words written and read by index (commit 36c86b4), and the run
passed.

Survivors and what followed:

=========================================================== ==========================================
Survivor                                                    Answer
=========================================================== ==========================================
partition: ``form_set`` of the combiner without its reset   the reset run now resets the partition for
                                                            one cycle in each cycle of a load
                                                            (commit 5325ee1); caught in r10
top: ``sample_wait`` of the capture generator never reset   the testmode run now checks each capture
                                                            pulse at its edge at the ports (commit
                                                            9cbdc4e); the mutant still survives, since
                                                            its counter settles in function mode and
                                                            differs only when ``test_mode`` falls
                                                            during a capture wait, which the
                                                            specification leaves open
top: ``scan_en`` inverted at a shadow clock gate's SE pin   a gate held open loads the shadow set with
                                                            the value it already holds, which no port
                                                            shows; it stays a survivor
top: the bridge's wait after a fabric reset stuck at done   the resets run cuts a bridged write at every
                                                            offset; the mutant still survives, because
                                                            at the specified clocks the old acknowledge
                                                            has gone before a new request can start,
                                                            and it shows only at a 3 ns sample period
=========================================================== ==========================================

The run ``reset_edges`` of the block bench found two faults in the AHB
slave, both fixed in the commit that lists the run in the design file:

* A fabric reset asserted between a bridged write's address and data
  phases let the slave start the write two edges later with data that
  the master, in reset, no longer drove. The slave now takes the write
  data in the first cycle of the data phase and raises the request two
  cycles later, by when such a reset has reached the domain reset.
* A fabric reset shorter than the synchronizer left ``ahb_hreadyout``
  high at its release; the slave took a transfer that the delayed domain
  reset then cleared, and the master got OKAY with zero data. The
  synchronizer's release stage, which falls with the port at once, now
  also holds ``ahb_hreadyout`` low.

The extra two fabric cycles of every bridged access left room for only
one library write ahead of a refill's reads in the sweep run, so the
second write, to SRAM 1, was taken out of it.

Both benches also ran in the project's simulator and in Verilator from
random starts; the RTL's assertion ``command_undisturbed`` fires at time
0 in an RTL run from all ones, before reset has acted, which sign-off's
runs from zero and its netlist runs do not meet.
