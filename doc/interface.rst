=====================================
Rishi-CDEQ ports and registers
=====================================

1 Block ports
=============

The ports of ``rishi_cdeq`` are listed in the following table. Stream k
uses bit k of ``rx_valid``, ``rx_sof``, ``eq_valid`` and ``eq_sof``,
``rx_data[72k+71:72k]`` and ``eq_data[96k+95:96k]``, in the sample layouts
of the specification (section 2). Budgets count from the mean clock
arrival at the registers.

==================== ===== ======= ============== ==================================
Port                 Dir   Width   Clock          Budget and function
==================== ===== ======= ============== ==================================
``clk_sample``       in    1                      sample clock, 1.1 GHz
``clk_fabric``       in    1                      fabric clock, 400 MHz
``test_clk``         in    1                      test clock, 1 GHz in shift
``rst_sample_n``     in    1       async          sample-domain reset, active low
``rst_fabric_n``     in    1       async          fabric-domain reset, active low
``rx_valid``         in    4       clk_sample     input 320 ps
``rx_sof``           in    4       clk_sample     input 320 ps, start of frame
``rx_data``          in    288     clk_sample     input 320 ps
``eq_valid``         out   4       clk_sample     output 410 ps
``eq_sof``           out   4       clk_sample     output 410 ps
``eq_data``          out   384     clk_sample     output 410 ps
``ahb_hsel``         in    1       clk_fabric     input 1.25 ns
``ahb_haddr``        in    10      clk_fabric     input 1.25 ns, byte address
``ahb_htrans``       in    2       clk_fabric     input 1.25 ns
``ahb_hwrite``       in    1       clk_fabric     input 1.25 ns
``ahb_hsize``        in    3       clk_fabric     input 1.25 ns
``ahb_hburst``       in    3       clk_fabric     input 1.25 ns, not used
``ahb_hprot``        in    4       clk_fabric     input 1.25 ns, not used
``ahb_hwdata``       in    32      clk_fabric     input 1.25 ns
``ahb_hready``       in    1       clk_fabric     input 1.25 ns
``ahb_hreadyout``    out   1       clk_fabric     output 1.25 ns
``ahb_hrdata``       out   32      clk_fabric     output 1.25 ns
``ahb_hresp``        out   1       clk_fabric     output 1.25 ns
``irq``              out   1       clk_fabric     output 1.25 ns, level
``test_mode``        in    1       clk_fabric     input 1.25 ns, static in a test
``scan_en``          in    1       clk_fabric     input 1.25 ns, live in capture
``scan_in``          in    70      shift phase    input 1.6 ns
``scan_out``         out   70      shift phase    output 1.6 ns
``scan_phase``       out   1       test_clk       output 400 ps, phase marker
==================== ===== ======= ============== ==================================

``scan_phase`` is high for one ``test_clk`` cycle in four and is launched
by a rising ``test_clk`` edge, so its budget is taken from the 1 ns
``test_clk`` period and not from the 4 ns phase period. It is low while ``test_mode`` is low. After ``scan_en`` rises at
the end of a capture, the tester restarts ``test_clk`` no earlier than
5.0 ns later (specification, section 13.3).

``ahb_hburst`` and ``ahb_hprot`` are accepted and not used, because the
slave treats every beat alike. ``scan_in[16k+15:16k]`` and
``scan_out[16k+15:16k]`` belong to partition k and shift on
``clk_shift<k>``; ``scan_in[69:64]`` and ``scan_out[69:64]`` belong to the
top and shift on ``clk_shift0``.

2 Partition ports
=================

The ports of ``cdeq_stream`` are listed in the following table. Every pin
is synchronous to ``clk``.

======================= ===== ======= ==============================================
Port                    Dir   Width   Function
======================= ===== ======= ==============================================
``clk``                 in    1       partition clock from its controller
``rst_n``               in    1       synchronous reset, active low
``din_valid``           in    1       input word valid
``din_sof``             in    1       input word starts a frame
``din_data``            in    72      six input samples
``dout_valid``          out   1       output word valid
``dout_sof``            out   1       output word starts a frame
``dout_data``           out   96      six output samples, zero while not valid
``bank_wr_en``          in    1       write one word into the inactive bank
``bank_wr_addr``        in    7       bank word address
``bank_wr_data``        in    64      bank word
``bank_active``         out   1       bank that the combiner reads
``cfg_bank_select``     in    1       requested active bank
``tap_load``            in    1       form set ``tap_set`` of the active bank
``tap_set``             in    6       set number, 0 to 47
``tap_busy``            out   1       combiner busy, from load to swap
``tap_pending``         out   1       shadow set complete, waiting for a frame start
``scan_en``             in    1       scan enable
``scan_in``             in    16      scan chain inputs
``scan_out``            out   16      scan chain outputs, low until chains are inserted
======================= ===== ======= ==============================================

The timing of ``tap_load``, ``tap_busy``, ``tap_pending``, the swap and
the bank roles is given in the specification (sections 5 and 6).

3 Register map
==============

Every register is 32 bits wide and takes word accesses only. Registers
below 0x100 live in the fabric domain and answer with no wait state.
Registers from 0x100 to 0x1FF live in the sample domain and are reached
through the domain bridge, with wait states. The registers are listed in
the following table.

======= ================ ====== ===============================================
Offset  Name             Access Fields
======= ================ ====== ===============================================
0x000   ``ID``           RO     0x43444551
0x004   ``BRIDGE``       RO     [0] SAMPLE_RESET: sample reset notice, held
                                until seen (from release 1.6, section 5);
                                [1] SAMPLE_BUSY: sample side of the bridge busy
0x100   ``CTRL``         RW     [0] SWEEP_ENABLE; [1] SWEEP_LOOP
0x104   ``STATUS``       RO     [0] REFILL_BUSY; [1] SWEEP_BUSY; [2] BANKS_VALID;
                                [7:4] BANK_ACTIVE per stream; [11:8] TAP_BUSY;
                                [15:12] TAP_PENDING; [16] ROLE (commanded bank)
0x108   ``IRQ_STATUS``   W1C    [0] REFILL_DONE; [1] SWEEP_DONE; [2] CMD_REFUSED
                                (from release 1.4)
0x10C   ``IRQ_ENABLE``   RW     [1:0]; [2] (from release 1.4)
0x110   ``REFILL``       RW     [6:0] FIRST setting; a write starts a refill
0x114   ``SWEEP_CFG``    RW     [5:0] FIRST_CAND; [13:8] LAST_CAND; [23:16] DWELL;
                                [27:24] SKIP, bit k leaves stream k out of the
                                sweep (from release 1.1)
0x118   ``TAP_SELECT``   WO     [5:0] SET; [11:8] STREAM mask; a write loads
0x11C   ``SWEEP_STATUS`` RO     [5:0] current candidate
0x120   ``LIB_ADDR``     RW     [7:0] word {setting, stream[0]}; [8] SRAM
0x124   ``LIB_CMD``      WO     1 writes LIB_DATA to the word; 2 reads it into LIB_DATA
0x130   ``LIB_DATA0``    RW     library word bits [31:0]
0x134   ``LIB_DATA1``    RW     bits [63:32]
0x138   ``LIB_DATA2``    RW     bits [95:64]
0x13C   ``LIB_DATA3``    RW     bits [127:96]
======= ================ ====== ===============================================

Reserved bits read as zero and ignore writes. Reset values are zero,
except ``SWEEP_CFG`` with LAST_CAND = 47, DWELL = 0 and SKIP = 0. The
values that ``SWEEP_CFG`` may hold, and the writes allowed while
``SWEEP_ENABLE`` is set, are given in the specification (section 7.4). In
release 1.0 bits [27:24] of ``SWEEP_CFG`` are reserved, so software that
writes zero there sees the same sweep in both releases. ``irq`` is high
while any bit of ``IRQ_STATUS`` and ``IRQ_ENABLE`` are both set. It is
formed in the sample domain and synchronized to ``clk_fabric``, so it is
low while the sample domain is in reset.

From release 1.4, reserved bits must be written as zero. Release 1.3 let
software write ones there; a driver that writes all ones to
``IRQ_ENABLE`` now enables CMD_REFUSED, and if it clears only bits [1:0]
of ``IRQ_STATUS``, ``irq`` stays high after a refused command until bit 2
is cleared. This is an incompatibility with release 1.3. Software that
writes zero to the reserved bits sees the ``irq`` of release 1.3.

CMD_REFUSED (from release 1.4) records that a ``REFILL`` or
``TAP_SELECT`` write was refused: it is set for every write that gets the
"ERROR, nothing started" or "ERROR, nothing loaded" response of section 4,
for each of the reasons listed there, and for no other ERROR (transfer
size or alignment, unmapped address, write to a RO or read of a WO
register, the sample domain in reset, ``LIB_CMD``). It is set at the
``clk_sample`` edge at which the bridge loads the ERROR result of that
write and raises its acknowledge, the edge that ends the cycle in which
the loader takes the write. The acknowledge reaches the fabric side only
through a two-stage synchronizer on ``clk_fabric``, so the ERROR response
of the refused write and every later read see the bit set. It stays set
until software writes a one to it, or until the sample reset, and a read
shows it whatever ``IRQ_ENABLE`` [2] holds. Both new bits are reset to
zero by the sample reset.

4 AHB responses
===============

The slave answers every transfer with ``ahb_hsel``, ``ahb_hready`` and a
NONSEQ or SEQ ``ahb_htrans``. IDLE and BUSY get a zero-wait OKAY. The
responses are listed in the following table, in order of precedence.

=========================================== ==================================
Case                                        Response
=========================================== ==================================
``ahb_hsize`` other than word, or an        ERROR
address with bits [1:0] not zero
address 0x008 to 0x0FF, or 0x200 and above  ERROR
write to ``ID`` or ``BRIDGE``               ERROR
fabric register read                        OKAY, no wait state
sample-domain access with SAMPLE_RESET      ERROR
reading 1 when it is taken or while it
waits to be passed to the bridge
sample-domain address with no register,     ERROR, after the bridge round trip
write to a RO register, read of a WO
register
``REFILL`` written while a refill runs,     ERROR, nothing started; sets
while any partition's ``bank_active``       CMD_REFUSED (from release 1.4)
differs from ROLE (from release 1.1), or
FIRST above 80
``TAP_SELECT`` written while a refill or    ERROR, nothing loaded; sets
the sweep runs (specification, section      CMD_REFUSED (from release 1.4)
7.4), or with a selected stream busy, or
SET above 47
``LIB_CMD`` other than 1 or 2               ERROR
other sample-domain access                  OKAY, after the bridge round trip
=========================================== ==================================

ERROR is the two-cycle AHB-Lite response. ``ahb_hreadyout`` is high in
every cycle in which no transfer is waiting and while ``rst_fabric_n`` is
low. From the release of ``rst_fabric_n`` until the fabric logic leaves
reset, at the fourth rising ``clk_fabric`` edge after the release, it is
low. When no transfer is served after the reset, it rises at that edge
with OKAY. From release 1.7 ``ahb_hresp`` is low in every cycle from the
fall of ``rst_fabric_n`` until the fabric logic leaves reset, so every
ERROR shows both its cycles, and a transfer that the reset drops ends
with OKAY.

The slave takes every address phase that completes, in any state.
Outside a reset of the bus an address phase completes only while the
slave is idle, because the slave holds ``ahb_hreadyout`` low in every data
phase that it extends. After a reset of the bus, an interconnect that
returns HREADY high while no slave holds a data phase can complete one
while the slave still serves an earlier transfer. From release 1.6 the
slave then drops the earlier transfer and serves the new one from the
next cycle. An earlier transfer that was already passed to the bridge is
still completed there, as long as no fabric reset stops it (below), and
its result is discarded.

From release 1.6 the outcome of a transfer that ``rst_fabric_n`` meets
depends on when its address phase completed, as listed in the following
table. A fall of ``rst_fabric_n`` counts as coming before an edge when it
reaches the reset synchronizer before that edge.

=============================================== ==============================
Transfer                                        Outcome
=============================================== ==============================
address phase completes at one of the four      served after the logic leaves
edges from the release to the logic leaving     reset, with wait states until
reset                                           it ends, fabric register reads
                                                included
address phase completes while ``rst_fabric_n``  dropped, since a master in
is low                                          reset drives no transfer
bridged access passed to the bridge before the  done on the sample side if the
domain reset acts                               sample side takes its request,
                                                with its result discarded
any other transfer whose data phase             dropped
``rst_fabric_n`` meets
=============================================== ==============================

A dropped transfer is not done. The state machine takes a transfer that is
served after the reset in the first cycle after the logic leaves reset, as
if its address phase completed at the end of that cycle, and a bridged
write takes its write data at the end of the next cycle, from the data
phase that the master still holds open. A write that ``rst_fabric_n``
meets before its write data are taken is never passed to the bridge
(section 5), so no write is done with write data taken after the fall.

The ERRORs decided on the fabric side begin in the first cycle of the
data phase, with no wait state, for a transfer taken while the fabric
logic is out of reset and the slave is idle. For a transfer served after
a fabric reset they begin in the second cycle after the logic leaves
reset, after one wait state, and are seen at the sixth rising
``clk_fabric`` edge after the release. These are the ERRORs for transfer
size, alignment, an unmapped address, a write to ``ID`` or ``BRIDGE``,
and a sample-domain access taken while SAMPLE_RESET reads 1. SAMPLE_RESET
falls two or three rising ``clk_fabric`` edges after the sample side's
reset notice, and the notice falls no earlier than one ``clk_sample``
cycle after the sample domain leaves reset (section 5). A sample-domain
access taken at any of the first four rising ``clk_fabric`` edges after
the sample domain leaves reset can therefore still get ERROR, and after a
short reset also a later one. A refused ``REFILL`` write leaves ``REFILL``
unchanged.

5 Domain bridge
===============

A sample-domain access is carried by a four-phase request and acknowledge
handshake. The fabric side takes the write data at the end of the first
cycle in which it serves the access, loads the payload registers
(address, write data, direction) two cycles later and raises the
request. That first cycle is the first cycle of the data phase, except
for a transfer served after a fabric reset or one whose address phase
completed while the slave still served an earlier transfer (section 4).
A fall of ``rst_fabric_n`` that comes before the write data are taken
acts on the fabric logic by the edge that would raise the request
(Rishi-CDEQ chromatic dispersion equalizer, section 9), so that access is
never passed to the bridge. The sample side sees the synchronized
request, performs the access, loads its result registers (read data,
error) and raises the acknowledge. The fabric side sees the synchronized
acknowledge, ends the AHB transfer with the result, and drops the
request, and the sample side then drops the acknowledge. The payload and
read data registers have no reset and load only while their side of the
handshake is idle, so a transfer met by a reset of either side is done
whole or not at all.

From release 1.6 the sample side reports its reset to the fabric side as
a reset notice, which it holds until the fabric side has acknowledged it.
The notice rises at the first ``clk_sample`` edge at which the domain
reset acts. The fabric side synchronizes it in two stages, and
SAMPLE_RESET reads the synchronized notice, so a sample reset of any
length is seen. The fabric side raises its acknowledge one ``clk_fabric``
cycle after SAMPLE_RESET rises, and the sample side synchronizes the
acknowledge in two stages. The notice falls at the first ``clk_sample``
edge at which the domain is out of reset and the synchronized
acknowledge is high, and the acknowledge falls one ``clk_fabric`` cycle
after SAMPLE_RESET does. SAMPLE_RESET therefore reads 1 from the second
or third rising ``clk_fabric`` edge after the notice rises until the
second or third edge after it falls. After a reset long enough for the
acknowledge to return within it, the notice falls one ``clk_sample``
cycle after the domain leaves reset. Even a pulse far shorter than a
sample period makes SAMPLE_RESET read 1 for at least three
``clk_fabric`` cycles. A reset that acts while the sample side still
sees the acknowledge of the previous notice raises its own notice only
once that acknowledge has fallen, so SAMPLE_RESET can read 0 for a few
``clk_fabric`` cycles between two close resets.

The sample side reports SAMPLE_BUSY from the cycle it sees a request until
it drops the acknowledge. It also counts its own reset as busy, and the
busy flag and the reset notice reach the fabric side through separate
synchronizers. With no request, the busy flag falls no later than the
notice, so SAMPLE_BUSY can read 1 for one ``clk_fabric`` cycle after
SAMPLE_RESET falls, which can delay the next bridged access by a cycle.
The fabric side starts a bridged access only while both the request and
the synchronized SAMPLE_BUSY are low. After ``rst_fabric_n``, a bridged
access therefore waits, with ``ahb_hreadyout`` low, until the sample side
has finished any access that it had taken before the reset and has
dropped its acknowledge. The result of that earlier access is discarded.

The sample side decides every request that the fabric side raises, and
the fabric side ends a bridged access only on the synchronized
acknowledge (from release 1.5). While the sample domain is in reset, the
sample side answers a request with ERROR and performs nothing, and an
answer that it gave before the reset keeps its result. From release 1.6
it performs no request until the notice of its last reset has been
acknowledged. A request that it sees before then, or that is still high
then, is answered with ERROR and not performed. The fabric side raises no
request while SAMPLE_RESET reads 1 and acknowledges the notice one cycle
after SAMPLE_RESET rises. A request raised before the fabric side saw the
reset, and not performed before the reset acted, therefore reaches the
sample side ahead of the acknowledge and is refused. A request that
reaches the sample side later is performed once the loader's partition
status is settled, which it is not for three ``clk_sample`` cycles after
a reset, a load or an inversion of R (specification, section 7.4). A
bridged access that meets a sample reset therefore either ends with ERROR
and has done nothing, or ends OKAY and was performed before the reset
acted. No new bridged access starts while the synchronized SAMPLE_RESET is
set or SAMPLE_BUSY is high.

6 Requests that meet
====================

The outcome wherever requests can meet on one address or resource is
listed in the following table.

======================================= =======================================
Requests                                Outcome
======================================= =======================================
AHB access and ``rst_fabric_n``         from release 1.6 a transfer whose
                                        address phase completes after the
                                        release is served after the logic
                                        leaves reset; any other transfer that
                                        the reset meets is dropped and not
                                        done, except a bridged access already
                                        taken by the sample side, which
                                        completes there with its result
                                        discarded (section 4)
AHB access and ``rst_sample_n``         ERROR with nothing done, or, from
                                        release 1.5, OKAY for an access that
                                        the sample side performed before the
                                        reset acted; a library write taken by
                                        the sample side before the reset is
                                        done whole, one not taken is not done;
                                        from release 1.6 this holds for a
                                        reset of any length that meets the
                                        access at any point (section 5)
two close ``rst_sample_n`` pulses       from release 1.6 the second notice
                                        rises only after the first acknowledge
                                        has fallen; a bridged access started in
                                        the gap, while SAMPLE_RESET reads 0,
                                        ends with ERROR and is not performed
``LIB_CMD`` and a refill read on one    the library access takes the SRAM for
library SRAM in one cycle               one cycle, the refill holds that cycle
``LIB_CMD`` write and a later refill    the refill reads the new word
read of the same word
refill bank write and combiner read     cannot meet: writes go to the inactive
                                        bank and roles change only with the
                                        combiner idle
refill and the role change of a         the refill starts only after every
partition with a busy combiner          partition reports the commanded role
``tap_load`` and ``cfg_bank_select``    the load reads the newly selected bank
change in one cycle
swap and start of frame                 the swap takes the first start of
                                        frame with ``tap_pending`` high
``TAP_SELECT`` and the sweep            ERROR while the sweep runs, from the
                                        cycle of its first load
``REFILL`` and the sweep                the sweep holds its next load, and
                                        loads FIRST_CAND once the refill has
                                        ended, also when the refill met the
                                        last candidate
refill end and a partition with         from release 1.1 the refill ends once
``tap_busy`` high                       every partition with ``tap_busy`` low
                                        reports the new role; the busy one
                                        keeps its bank and takes the role at
                                        its own swap
``REFILL`` and a partition that has     from release 1.1 ERROR, nothing
not yet taken the role                  started, until every ``bank_active``
                                        equals ROLE
``SWEEP_CFG`` write, sweep idle         from release 1.1 the new SKIP is
                                        sampled at the first load
``SWEEP_CFG`` write in the swap wait    a set SKIP bit removes its stream from
                                        the wait at once; a cleared bit waits
                                        for the next load; with no included
                                        stream left the wait ends
``SWEEP_CFG`` write in the dwell        a set SKIP bit removes its stream; the
                                        count goes on with the next included
                                        stream, or the dwell ends if none is
                                        left; a cleared bit waits for the next
                                        load
``SWEEP_CFG`` write while the sweep     the load samples SKIP when it issues,
waits to load                           and waits for every stream with SKIP
                                        low to have ``tap_busy`` low
``SWEEP_CFG`` write with SKIP = 0xF     the sweep stops: ``SWEEP_ENABLE``
                                        clears, ``SWEEP_BUSY`` falls,
                                        ``SWEEP_DONE`` is not set and ``irq``
                                        does not rise, ``SWEEP_STATUS`` keeps
                                        its candidate
``CTRL`` write that clears              the sweep stops as with SKIP = 0xF
``SWEEP_ENABLE``, sweep running
``CTRL`` write of ``SWEEP_ENABLE`` with the sweep does not start, and
SKIP = 0xF                              ``SWEEP_ENABLE`` clears in the next
                                        cycle
``IRQ_STATUS`` write and a new event    the event wins: its bit stays set
in one cycle
refused ``REFILL`` or ``TAP_SELECT``    from release 1.4 CMD_REFUSED is set,
write                                   also if it was set already; with
                                        ``IRQ_ENABLE`` [2] set, ``irq`` rises
accepted ``REFILL`` or ``TAP_SELECT``   CMD_REFUSED keeps its value
write, or an ERROR of another kind
refused command and an ``IRQ_STATUS``   cannot meet in one cycle: the bridge
write that clears bit 2                 takes one access at a time, and bit 2
                                        is set before the refused write ends;
                                        a clear that follows it clears the bit
``IRQ_STATUS`` write of ones to bits    bits [1:0] clear, CMD_REFUSED stays
[1:0] only, CMD_REFUSED set             set, and so does ``irq`` while
                                        ``IRQ_ENABLE`` [2] is set
refused command and ``rst_sample_n``    the reset clears CMD_REFUSED and
                                        ``IRQ_ENABLE`` [2]; an access that
                                        the sample reset stops ends with
                                        ERROR of the bridge and does not set
                                        CMD_REFUSED; from release 1.5 a
                                        command is never refused for the
                                        status of the cycles after the reset
refused command and ``rst_fabric_n``    a write already taken by the sample
                                        side is refused there and sets
                                        CMD_REFUSED, though its AHB response
                                        is dropped; a fabric reset alone
                                        leaves CMD_REFUSED and
                                        ``IRQ_ENABLE`` [2] as they are
======================================= =======================================
