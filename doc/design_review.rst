=====================================
Rishi-CDEQ design review
=====================================

1 First review of the plan
==========================

The plan was reviewed before design work against the requirements alone,
by working concrete cases through it. Each finding and its fix is listed
in the following table, with the test or run that covers it as finally
run. Run r22 is the release run: a clean ``make signoff`` of both levels
with the release bars, which ran every bench run, assertion, sign-off
check and own check named below. No finding stays open.

===== ======== ================================== ================================== ====================================
Item  Severity Failing case                       Fix                                Covered by
===== ======== ================================== ================================== ====================================
R1    serious  50% duty shift phases: two phases  each phase is one ``test_clk``     top bench ``testmode`` run; clock
               are high when ``test_clk`` stops,  pulse gated in counter state k,    controller assertions count two
               so three roots miss capture        all low with ``test_clk`` low      capture pulses at every root
R2    serious  five controllers synchronize       one capture pulse generator per    assertion that all sample roots
               ``scan_en`` alone and resolve its  functional clock, equal-depth      pulse in the same cycles; scan
               fall a cycle apart                 pipelines to every controller      shift simulation of the top's
                                                                                     final netlist: every root pulses
                                                                                     on the launch and capture edges
                                                                                     (r22)
R3    serious  ``scan_en`` untimed in every mode  live in capture, bounded by        sign-off slack and constrained in
                                                  ``set_max_delay`` against the      capture (r22); bench
                                                  generator's wait                   assertion on the wait
R4    serious  Johnson counter powers up in any   counter held in state 0 until the  four-state reset simulation of the
               of four states                     synchronized ``test_mode`` rises   RTL and both netlists, test mode
                                                                                     included; bench check of the
                                                                                     phase order through ``scan_phase``
R5    serious  fabric reset clears the bridge     payload registers without reset,   top bench ``library`` run: each
               payload mid-write, zeros written   loaded only while idle             reset at every cycle offset across
               to library word 0                                                     one write, then a read-back
R6    serious  refill starts before a busy        ``bank_active`` reported; refill   partition bench ``pingpong`` run;
               partition has changed role         waits for every partition          top bench ``sweep`` run
R7    serious  configuration held in both         sample configuration only in the   top bench ``resets`` run
               domains disagrees after one reset  sample domain; ERROR while it is
                                                  in reset
R8    serious  partition outline too small for    first outline from the synthesized first synthesis area in runs/;
               its flops and multipliers          area at 48%                        utilization check at placement
                                                                                     (CI) and routed (r22); outline
                                                                                     derived again at freeze (r15)
R9    minor    cell ceilings at twice the         none: ``EQ_TAPS`` is chosen at     cell counts in runs/
               estimate                           the first synthesis
R10   minor    short frames copy a half-written   swap only with ``tap_pending``     partition bench ``swaps`` run;
               shadow set                                                            top bench ``swaps`` run
R11   minor    sample reset in mid-refill leaves  reset marks both banks empty; the  partition bench ``reset`` run; top
               a mix of batches                   sweep waits for a refill           bench ``resets`` run
R12   minor    transition words undefined with    transposed subfilters; the         partition bench ``swaps`` run
               two-tap subfilters                 specification defines them         against the model
R13   minor    block-delay history from an        invalid words and words before     gate simulation from random starts
               uninitialized register             reset count as zero                and all ones (sign-off gatesim)
R14   minor    pipeline fill lowers the           count from the first valid output  ``FIGURE`` lines of both workload
               throughput figure below 6          to the last                        runs
R15   minor    250 MHz test clock cannot give     1 GHz ``test_clk``, each phase at  shift-mode sign-off at both levels
               phases 1 ns apart                  250 MHz                            (r22); scan shift simulation of
                                                                                     every chain on its phase (r22)
R16   minor    multiply stage at ``EQ_TAPS`` 7    tenth stage for ``SUB_TAPS`` = 2   placed timing at SS (runs/)
               or 8 misses 909 ps
===== ======== ================================== ================================== ====================================

2 Second review of the plan
===========================

A second reading of the plan and the requirements found the cases in the
following table. Each was settled in the specification before the RTL was
written, and each test named ran in the release run (r22). No finding
stays open.

===== ======== ================================== ================================== ====================================
Item  Severity Failing case                       Fix                                Covered by
===== ======== ================================== ================================== ====================================
S1    serious  an asynchronously asserted reset   two plain flops after each reset   reset ports and the reset flops
               reaches synchronous-reset logic    synchronizer; every synchronous    timed in every mode (constrained,
               untimed, so flops reset on         reset is taken from the last, so   slack); top bench ``library`` and
               different edges mid-write          assertion is timed too             ``resets`` runs
S2    serious  library SRAMs planned in R90,      every SRAM in R0, MX, MY or R180;  floorplan check rejects any
               which a FinFET process does not    upright library SRAMs in the       rotated macro
               allow                              south strip
S3    serious  AHB library access and a refill    library access has priority for    top bench ``sweep`` run: one write
               meet on one single-port SRAM       one cycle; the loader holds that   ahead of the refill's reads and two
                                                  cycle                              behind them, checked through the
                                                                                     outputs
S4    serious  after a fabric reset a new access  SAMPLE_BUSY reported to the        top bench ``resets`` run cuts a
               takes the old access's             fabric side; no bridged access     bridged write at every offset; the
               acknowledge                        starts until it is low             guard's restart wait is proved
                                                                                     equivalent by the mutant run (runs
                                                                                     r19c, r22), since the slave's two cycles
                                                                                     of data settling already hold a
                                                                                     new start until it ends
S5    serious  scan ports timed to divided        ``scan_phase`` marks phase 0;      top bench ``testmode`` run;
               phases that no port shows, and     ``test_mode`` synchronized to      shift-mode constraints
               the counter released               ``test_clk`` before it releases
               asynchronously                     the counter
===== ======== ================================== ================================== ====================================

3 Review of functional ECO 1
============================

The sweep skip mask of release 1.1 (Rishi-CDEQ chromatic dispersion
equalizer, section 7.4) changes the architecture at the top, so its plan
was reviewed in the same way before the patch was written. The findings
are listed in the following table with the test or run that covers them
as finally run. The bench runs named are those of the patched testbench
on the ECO design, and the release run of 1.1 is r24. Finding E1 was
found while the ECO was verified and stays open.

===== ======== ================================== ================================== ====================================
Item  Severity Failing case                       Fix                                Covered by
===== ======== ================================== ================================== ====================================
R17   serious  an include mask with reset 0xF:    a skip mask SKIP [27:24], reset 0; ECO bench ``skip_sweep`` run: SKIP
               software of release 1.0 writes     zero keeps the 1.0 sweep           reads 0 after reset, and a sweep
               zero there, and its sweep never                                       with SKIP = 0 gives the 1.0
               starts                                                                candidates, SWEEP_STATUS,
                                                                                     SWEEP_DONE and ``irq`` (r24); the
                                                                                     unchanged 1.0 runs, see E1
R18   serious  a stream stops with a pending set, a refill ends once every partition ECO bench ``skip_refill`` run:
               its ``tap_busy`` stays high, and   with ``tap_busy`` low has the new  stream 3 stops after its load, the
               the next refill never ends         role; ``REFILL`` gets ERROR while  refill ends, a ``REFILL`` gets
                                                  any ``bank_active`` differs from   ERROR, and stream 3 resumes and
                                                  the commanded role                 takes the role at its swap; the
                                                                                     same after a ``TAP_SELECT`` to an
                                                                                     idle stream (r24)
R19   serious  a mask write in a running sweep    SKIP sampled at each load; a set   ECO bench ``skip_writes`` run:
               has no outcome: a stream added is  bit leaves the wait at once, a     SKIP set and cleared in the swap
               counted but never loaded, an       cleared bit waits for the next     wait and mid-dwell, all four bits
               emptied mask never ends a dwell    load, all four set stop the sweep  set in the dwell and the wait, and
                                                                                     a sweep enabled with all four set
                                                                                     (r24)
M1    minor    release 1.1 needs the new          both named in the hand-off         doc/interface.rst register map;
               ``SWEEP_CFG`` row and the new scan                                    ``make handoff`` of r24
               chain description
M2    minor    the frame taps of streams 1 to 3   a flop beside each port register   sign-off timing of the ECO level
               would load ``din_`` nets that                                         and flat timing of the ECO top
               carry the partition's budget                                          (r24)
M3    minor    the ECO's own targets read as      none: the locked file holds the    the goals ``cells_added`` and
               locked limits                      limits of ``rishi_cdeq``, and the  ``nets_rerouted`` of the ECO
                                                  ECO's targets are goals            level's sign-off (r24)
E1    serious  the 1.0 runs ``ahb`` and           none: both follow from the 1.1     ``make eco1-compat``: 7 of the 9
               ``sweep``, unchanged, fail on the  rules (SKIP in the bits that 1.0   unchanged runs pass on the ECO
               ECO RTL: ``ahb`` writes ones to    reserved, and the refill's end);   RTL; the patched bench keeps both
               ``SWEEP_CFG`` [27:24], and         the patched bench changes only     runs with the two expectations of
               ``sweep`` expects REFILL_BUSY      those expectations                 1.1 (r24); listed in
               while stream 2 lags                                                   signoff/pending
===== ======== ================================== ================================== ====================================

4 Review of ECO 3
=================

The spare cells of release 1.3 (specification, section 14) change the
layout of both levels and the partition's views, so the plan was reviewed
in the same way before the stage was written. The findings are listed in
the following table with the test or run that covers them as finally
run: run r28 measured release 1.2 before any change, run r29 built the
spare levels, and the release run of 1.3 is r30.

===== ======== ================================== ================================== ====================================
Item  Severity Failing case                       Fix                                Covered by
===== ======== ================================== ================================== ====================================
R20   serious  plain spare flops in no chain: a   the spares are the chains' own     spare list and scan description of
               later register field on them is    SDFHx1 with D, SI, SE and CLK      both levels (26 and 21 groups, two
               unscanned, and a swap to a scan    tied low; a change that uses one   flops each, listed apart); ``make
               flop is a base-layer change        connects SE and splices it into    eco3-trial`` (r29): a spare flop
                                                  the nearest chain of its clock     and NAND2 wired by metal alone, the
                                                                                     flop spliced into a chain; base
                                                                                     layers unchanged by the frozen
                                                                                     check, timing and scan shift
                                                                                     simulation pass
R21   serious  the top held to release 1.2's      the top's reference is release     ``make signoff-r21`` (r28): release
               +45.0 ps less 1 ps fails once      1.2's top timed on views of        1.2's top on views written by the
               the views stop being optimistic,   release 1.2's partition written    method of release 1.3, every mode
               with nothing changed               by the new method                  at SS and FF
R22   serious  about 110 top spares in ten        the top's count follows from the   ``make eco3-spread`` (r29): 21
               groups leave the channels' clock   spread bar, at least twelve groups groups at the top, worst cell 49.79
               controllers and 253 um of port                                        um from a whole group; seen to fail
               register columns beyond 50 um                                         with the plan's twelve groups
                                                                                     (1,104 cells beyond) and with one
                                                                                     group removed
M4    minor    RVT spares beside the loader,      LVT in every top group near        spare list of the top (r29): 19
               channel flops and clock            sample-clock logic, RVT where      LVT groups, 2 RVT groups beside
               controllers on the 909 ps clock    most flops in reach run on         the register file
                                                  ``clk_fabric``
M5    minor    no tie-high: an OR-AND gate used   a tie-high cell in each group      ``make eco3-spread``: every group
               as an OR needs a 1                                                    holds ``tiehi``
M6    minor    one tie-low drives 21 to 25        two tie-low cells a group, 10 and  ``make eco3-spread``: every group
               inputs                             15 loads, under the 16 allowed     holds ``tielo0`` and ``tielo1``;
                                                                                     the plan's tie nets
M7    minor    spares and ties add about 0.25%    utilization given with and         ``make eco3-targets`` (r29):
               of the partition's outline         without spares                     47.61% without, 47.96% with
===== ======== ================================== ================================== ====================================

5 Review of functional ECO 4
============================

The refused-command interrupt of release 1.4 (specification, section 15)
is made in metal and vias on the spares of release 1.3. Its plan was
reviewed before the stage was written, and the findings are listed in
the following table with the test or run that covers them: run r33 built
the ECO 4 level and its checks.

===== ======== ================================== ================================== ====================================
Item  Severity Failing case                       Fix                                Covered by
===== ======== ================================== ================================== ====================================
R23   serious  a goal of only the nets whose pins the change list holds every new    the level's goals and DRC at sign-
               change, with every other wire      net and every existing net whose   off (r33): 54 nets on the list, 86
               held: new nets count as rerouted,  pins change; the goal adds two     rerouted against 162, DRC clean; the
               and a held wire hides a spacing    neighbours for each, from the      stage checks the layout with every
               fault from the router              release 1.3 trial (6 changed, 18   wire back and frees neighbours only
                                                  routed); neighbours in a fault may at faults; no clock net other than
                                                  move, clock nets keep their wires  the leaf moved
R24   serious  a release 1.3 driver that writes   a stated incompatibility: reserved release 1.3's bench on the ECO 4 RTL
               all ones to ``IRQ_ENABLE`` and     bits are written as zero from      with exactly three listed mismatches
               clears bits [1:0] sees ``irq``     release 1.4, and the interface and (``make eco4-compat``); the ECO 4
               stay high after a refused command  integration notes say what a 1.3   bench's ``ahb`` run enables all
                                                  driver sees                        bits, refuses a command and sees
                                                                                     ``irq`` held for 40 cycles until bit
                                                                                     2 is cleared
R25   serious  a copied cone of the new flag      a hand patch on nets of the routed the specification's derivation;
               rebuilds both refusal conditions   netlist, with cells by kind,       equivalence of the routed netlist
               in about 60 gates of kinds that no groups, distances and setup        with the RTL and with the
               group holds                        budgets in the specification       synthesized RTL at sign-off; flat
                                                                                     timing and the level's slack (r33);
                                                                                     21 gates and two flops in four
                                                                                     groups
M8    minor    one ``except`` list also frees the goals of 0 on cells added,         the level's goals (r33): removed,
               two flops from placement and base  removed, moved and resized, taken  moved and resized 0; cells added
               layers                             over every cell                    reads 2 for a top that adds no cell,
                                                                                     a row about the tool in
                                                                                     signoff/pending, with ``make
                                                                                     eco4-cells`` standing in
M9    minor    a flop spliced between flops of    each flop follows a chain flop of  the scan chain description and scan
               another leaf makes its chain visit the loader's leaf and takes that   shift simulation of the ECO 4
               that leaf twice                    leaf                               netlist (r33)
M10   minor    release 1.3's ``ahb`` run always   each expected mismatch is listed   ``make eco4-compat``: 12 of 12 runs
               fails on 1.4, so a real regression (run, address, value read, value   pass with three listed reads; an
               in it would hide                   expected), and a run passes only   unlisted, a missing and a reordered
                                                  with exactly those                 entry each fail, and a fault that
                                                                                     keeps ``irq`` high is caught in the
                                                                                     same run
===== ======== ================================== ================================== ====================================

6 Findings of functional ECO 5
==============================

The mends of release 1.5 (specification, section 16) are made by copying
changed input cones into the routed top of release 1.4. The faults that
the layouts and the bench found on the way are listed in the following
table with the fix and the run that covers it: run r35 built the ECO 5
level and its checks.

===== ======== ================================== ================================== ====================================
Item  Severity Failing case                       Fix                                Covered by
===== ======== ================================== ================================== ====================================
R26   serious  random patterns miss a change of   the sweep's enable and SWEEP_DONE  equivalence of the final netlist
               one term of a wide condition, so   are named to the patch as changed; with the synthesized RTL (r35),
               the sweep's registers kept their   the state register keeps its       which failed on the first layout
               old cones                          release 1.4 function
R27   serious  a cone that synthesis rebuilt from the refill's state is named as     equivalence and slack at sign-off
               other registers with the same      kept                               (r35); the copy had missed setup by
               values is copied, and missed setup                                    468 ps at placement
R28   serious  the patch's loads on base          a buffer beside each base register slack at sign-off (r35): +11.8 ps,
               registers' nets slow base paths    carries the patch's loads          against -15.9 ps without
               (``tap_load``)
R29   serious  a register spliced into a chain    only ``scan_out`` ports count as   equivalence (r35) and the scan shift
               behind an output register took     scan paths when a register is      simulation of the ECO 5 netlist
               over its functional output port    spliced
M11   minor    the bench grew to 16 runs against  the new tests run inside existing  the design check at sign-off (r35):
               sign-off's twelve                  runs                               twelve runs
M12   minor    an OKAY after a sample reset that  the library run sweeps the reset   the library run fails a bridge that
               clears the register reads like     against SRAM writes, which the     answers a refused request OKAY, and
               nothing done                       reset does not clear               release 1.4's RTL (r35)
===== ======== ================================== ================================== ====================================

7 Findings of functional ECO 6
==============================

The mends of release 1.6 (specification, section 17) are made by copying
changed input cones into the routed top of release 1.5, with the stages
of ECO 5. The faults that the layouts found on the way are listed in the
following table with the fix and the run that covers it: run r36 built
the ECO 6 level and its checks.

===== ======== ================================== ================================== ====================================
Item  Severity Failing case                       Fix                                Covered by
===== ======== ================================== ================================== ====================================
R30   serious  ECO 5 left registers in the layout registers are matched to the       equivalence of the final netlist
               under the names of release 1.4's   layout by their names without the  with the synthesized RTL (r36)
               netlist, so the patch found no     kind suffix where the name is
               cell for them                      unique
               (``ahb_hrdata[11]``)
R31   minor    a new register fed only by new     it starts at the mean of the new   the ECO stage of r36, which places
               registers (a synchronizer's second registers that feed it             both stages of ``u_notice_ack_sync``
               stage) had no place to start from
R32   serious  the closing stage buffered every   the nets that base cells and ports sign-off's frozen and goals checks
               base path under its 25 ps margin,  drive stay held through the timing (r36): 173 cells added and 765 nets
               48 cells on paths that the ECO     repair                             rerouted, against 214 and 1,338
               does not touch
===== ======== ================================== ================================== ====================================

8 Findings of functional ECO 7
==============================

The mend of release 1.7 (specification, section 18) gates the AHB
slave's response at its port and is made by patching the routed top of
release 1.6, with the stages of ECO 6. The faults that the layouts found
on the way are listed in the following table with the fix and the run
that covers it: run r37 built the ECO 7 level and its checks.

===== ======== ================================== ================================== ====================================
Item  Severity Failing case                       Fix                                Covered by
===== ======== ================================== ================================== ====================================
R33   serious  the changed end is an output port, the port's new cone feeds the      equivalence of the final netlist
               which the patch could not rewire   port's output buffer in the base   with the synthesized RTL (r37)
R34   serious  the patch drew its gates to base   ECO 7 draws new cells to base      the stages of r37: 7 cells added
               gates of the same name, which are  registers, macros and ports alone  and 10 nets routed again, against
               other cells in the new netlist:    (``ECO_PLACE_BY_REGISTERS``); ECO  26 cells and 38 nets on the first
               the gates landed 40 to 70 um from  1, 5 and 6 keep their patches      layout
               their registers and took 19 slew
               buffers
R35   serious  with the response register renamed the register keeps its name, and     sign-off's RTL check (r37)
               in the RTL, sign-off's RTL check   the slave's output takes a new one
               matched the layout's register to
               the RTL's gated net of its old
               name and failed
===== ======== ================================== ================================== ====================================
