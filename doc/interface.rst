Mersey-NSD interface
====================

This document specifies what is seen at the ports and registers of ``mersey_nsd``.
A testbench can be written from it and from the reference model (``model/nsd_model.py``),
which defines every value bit for bit. The arithmetic itself is described in the plan
(``doc/plan.rst``).

Ports
-----

All ports are scalars or packed vectors. Inputs are sampled on the rising edge of
their clock, and outputs change only after it.

=================  ===  =====  ======  ============================================
Port               Dir  Width  Clock   Function
=================  ===  =====  ======  ============================================
clk                in   1      --      core clock, 80 MHz
rst_n              in   1      --      core reset, active low, asynchronous assert
fft_valid          in   1      clk     an FFT carrier is present this cycle
fft_index          in   9      clk     carrier index, 0 to 511
fft_data           in   64     clk     received carrier on both ports (see below)
chan_valid         in   1      clk     channel word offered
chan_index         in   9      clk     carrier index of the channel word
chan_data          in   96     clk     2x2 complex channel (see below)
chan_ready         out  1      clk     channel word accepted when high with chan_valid
llr_valid          out  1      clk     LLR word offered
llr_index          out  9      clk     carrier index of the LLR word
llr_last           out  1      clk     last active carrier of the symbol
llr_data           out  24     clk     four 6-bit LLRs (see below)
llr_ready          in   1      clk     LLR word taken when high with llr_valid
impulse_flag       out  1      clk     state of the most recently decided symbol
pclk               in   1      --      APB clock, 40 MHz, asynchronous to clk
presetn            in   1      --      APB reset, active low, asynchronous assert
paddr              in   12     pclk    APB byte address
psel               in   1      pclk    APB select
penable            in   1      pclk    APB enable
pwrite             in   1      pclk    APB write
pwdata             in   32     pclk    APB write data
prdata             out  32     pclk    APB read data
pready             out  1      pclk    APB ready
pslverr            out  1      pclk    APB error response
test_mode          in   1      --      0 in functional mode, 1 in scan test
scan_en            in   1      --      scan shift enable, 0 in functional mode
scan_in            in   8      --      scan chain inputs (chains 0 to 6 on clk, 7 on pclk)
scan_out           out  8      --      scan chain outputs
=================  ===  =====  ======  ============================================

In functional mode test_mode and scan_en are held at 0.

Word formats
~~~~~~~~~~~~

All samples are two's complement.

============  ======  ==========================================
Field         Bits    Content
============  ======  ==========================================
fft_data      15:0    port L-N, I
fft_data      31:16   port L-N, Q
fft_data      47:32   port L-PE, I
fft_data      63:48   port L-PE, Q
chan_data     11:0    H11 I (row is the receive port, column the stream)
chan_data     23:12   H11 Q
chan_data     35:24   H12 I
chan_data     47:36   H12 Q
chan_data     59:48   H21 I
chan_data     71:60   H21 Q
chan_data     83:72   H22 I
chan_data     95:84   H22 Q
llr_data      5:0     stream 1, bit 0 (I sign)
llr_data      11:6    stream 1, bit 1 (Q sign)
llr_data      17:12   stream 2, bit 0 (I sign)
llr_data      23:18   stream 2, bit 1 (Q sign)
============  ======  ==========================================

The QPSK mapping is bit 0 on the in-phase sign and bit 1 on the quadrature sign, with
a 0 bit giving +1. A positive LLR favours a 0 bit. The receiver model is
y = 4 H x + n, with x in {+-1 +- j} for each stream, so a channel word is scaled by 4
against the FFT samples.

Normal operation
----------------

The FFT delivers a symbol as carriers 0 to 511 in ascending order, at most one per
cycle, with fft_valid high for each. In the product they arrive about every 6.4
cycles, followed by a gap of about 445 cycles for the guard interval. There is no
ready signal: the block takes every carrier that is offered.

For each complete symbol the block

1. writes every carrier into the symbol buffer and counts the active carriers on which
   the power of both ports exceeds IMP_THRESH times the background variance of that
   carrier,
2. decides, when carrier 511 has been taken, that the symbol is an impulse symbol if
   that count is at least IMP_COUNT, and a background symbol otherwise, and sets
   impulse_flag to the decision,
3. detects every active carrier with the covariance set of the chosen state, in
   ascending index order, and sends one LLR word for each,
4. updates that carrier's entry of the chosen set from the residual of the hard
   decision.

A carrier is active when its MASK bit is 1. The word of the last active carrier has
llr_last high. A symbol with no active carrier is decided (and counted) but gives no
LLR word. The values of the decision and of every LLR word are those of
``Block.symbol()`` in the reference model.

Symbols are processed strictly in order, and the processing of a symbol sees every
covariance update of the symbols before it. In particular the impulse test of symbol
n+1 uses background variances that include the updates of symbol n.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

Detection runs at one active carrier every 6 cycles while llr_ready is high. The first
covariance read of a symbol comes at most 9 cycles after the cycle in which carrier
511 is sampled at the port (8 cycles in this design). The first LLR word of a symbol
leaves the block 80 cycles after carrier 511: llr_valid of the first word rises after
the 79th clk edge after the one that samples carrier 511, so with llr_ready high the
word is transferred on the 80th.

LLR stream
~~~~~~~~~~

A word is transferred on a rising edge of clk at which llr_valid and llr_ready are
both high. While llr_valid is high and llr_ready is low, llr_index, llr_last and
llr_data hold. llr_ready may be held low for any time. The block then stops issuing
carriers to detection once its output FIFO and the carriers in flight would fill it,
and no word is lost. A stall delays detection, which can make the next symbol's
carriers arrive before the block has finished with the same carriers of the current
symbol (see Overrun). A stall of up to 382 cycles that starts when a symbol's first LLR
word is taken loses nothing when carrier 0 of the next symbol comes 446 cycles after
carrier 511, and so also at the product's 451.2 cycles (the plan derives the figure).

Impulse flag
~~~~~~~~~~~~

impulse_flag comes from a flip-flop. It changes once per decided symbol, 7 cycles after
carrier 511 is sampled, and holds the decision of the most recently
decided symbol. It is low in reset and until the first decision.

Special cases of the FFT stream
-------------------------------

Ingest follows each carrier's index.

=========================  ================================  ========================================
State                      Carrier index                     Outcome
=========================  ================================  ========================================
idle (after a symbol)      0                                 a symbol starts
idle (after a symbol)      any other                         carrier dropped, FRAME_ERRORS + 1, discard
discard                    0                                 a symbol starts
discard                    any other                         carrier dropped, nothing counted
inside a symbol, next k    k                                 carrier taken; after 511 the symbol is
                                                             complete and ingest is idle
inside a symbol, next k    0                                 FRAME_ERRORS + 1, the broken symbol is
                                                             dropped, a new symbol starts with it
inside a symbol, next k    any other                         carrier dropped, FRAME_ERRORS + 1, the
                                                             broken symbol is dropped, discard
=========================  ================================  ========================================

Ingest is in discard after a core reset and after an initialisation sweep. A dropped
or broken symbol gets no decision, no LLR word and no covariance update, and is not
counted in SYMBOLS. No carrier with an unexpected index is ever written to the symbol
buffer.

Overrun
~~~~~~~

Ingest writes carrier k of a symbol, and reads its background variance, only after
the block has written back the covariance update of every active carrier with index
up to k of the symbol in detection. When a carrier arrives earlier than that, it is
dropped, OVERRUNS is incremented, the symbol is dropped as above, and ingest goes to
discard. This happens only after a long llr_ready stall, an FFT burst faster than one
carrier every 6 cycles, or a symbol that starts right after the previous one. The
symbol in detection is not affected. Only a carrier that ingest would take (carrier 0,
or the expected index inside a symbol) counts an overrun.

Channel port
------------

A channel word is transferred on a rising edge at which chan_valid and chan_ready are
both high. chan_ready comes from a flip-flop. It is high while the one-entry holding
register is empty, and low in the cycle after a transfer until the word has been
written to the channel memory. When nothing holds the word, chan_ready is low for the
2 cycles after a transfer, so the port takes a word every 3 cycles. chan_valid, chan_index and chan_data must hold while
chan_valid is high and chan_ready is low.

The word of carrier j is written into the channel memory at once, unless j lies
between the oldest carrier of the symbol in detection whose covariance update is not
done and the next carrier to be read, or the last one read once none is left (both
included, masked carriers in that range too). It then waits in the holding register
until j leaves that range. Whether a word that arrives between the edge that samples
carrier 511 and the symbol's first detection read is used by that symbol is free. So the
detection of a carrier and its covariance update always use the same channel word,
and each carrier of a symbol uses either the word held before the transfer or the
new one. The channel memory is not cleared at reset: its content is undefined after
power-up and after every core reset, and a word waiting in the holding register when
rst_n is asserted is lost. The estimator must write every active carrier after a core
reset before the first symbol whose detection needs it.

Registers
---------

The registers sit behind the APB port in the core clock domain. paddr is a byte
address, and every register is 32 bits wide at a word-aligned address. Unused bits
read as 0 and ignore writes.

======  ============  ======  ===========  ================================================
Offset  Name          Access  Reset        Function
======  ============  ======  ===========  ================================================
0x000   CTRL          RW      0x00000000   bit 0 APPLY, bit 1 INIT (below)
0x004   STATUS        RO      --           state of the block (below)
0x008   IMP_THRESH    RW      0x00004000   bits 15:0, power multiple, unsigned 12.4
0x00C   IMP_COUNT     RW      0x00000020   bits 9:0, carriers needed for an impulse symbol
0x010   FORGET        RW      0x00000024   bits 3:0 background shift, bits 7:4 impulse shift
0x014   COV_INIT      RW      0x00000100   bits 15:0, initial variance of both sets
0x018   LLR_SCALE     RW      0x00000010   bits 7:0, LLR scale, unsigned 2.6
0x020   SYMBOLS       RW      0x00000000   bits 15:0, decided symbols
0x024   IMPULSES      RW      0x00000000   bits 15:0, symbols decided as impulse
0x028   FRAME_ERRORS  RW      0x00000000   bits 15:0, framing errors
0x02C   OVERRUNS      RW      0x00000000   bits 15:0, overruns
0x040   MASK0         RW      0xFFFFFFFF   bit j: carrier j active
...     ...           RW      0xFFFFFFFF   MASKi bit j: carrier 32 i + j active
0x07C   MASK15        RW      0xFFFFFFFF   carriers 480 to 511
======  ============  ======  ===========  ================================================

An access to any other address, to an address with paddr[1:0] not 0, or a write to
STATUS, ends with PSLVERR and has no effect.

CTRL
~~~~

=====  ======  ===================================================================
Bit    Name    Function
=====  ======  ===================================================================
0      APPLY   Write 1 to apply the settings. Reads 1 while an apply is pending.
1      INIT    Write 1 to start an initialisation sweep. Reads 1 while it runs.
=====  ======  ===================================================================

Writing 0 to a bit does nothing. A write of INIT = 1 is accepted only while the block
is idle: no sweep running, no symbol in ingest (ingest idle or in discard), no decision
pending and no carrier in detection. Otherwise the write ends with PSLVERR and changes
nothing, not even APPLY. If the accepted write lands in the cycle in which ingest takes
a carrier 0, that symbol is dropped by the sweep without being counted.

STATUS
~~~~~~

=====  ==============  ==========================================================
Bit    Name            Meaning
=====  ==============  ==========================================================
0      INIT_BUSY       an initialisation sweep runs
1      APPLY_PENDING   an apply waits for the next symbol start
2      INGEST_ACTIVE   ingest is inside a symbol
3      DETECT_ACTIVE   a symbol is being detected or its carriers are in flight
4      IMPULSE         the value of impulse_flag
=====  ==============  ==========================================================

Words that wait in the output FIFO are not in flight. DETECT_ACTIVE falls, and CTRL.INIT
is accepted, once the last active carrier has been written back.

Settings and their shadow copies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

IMP_THRESH, IMP_COUNT, FORGET, LLR_SCALE and MASK0 to MASK15 are settings. Writing
them changes only the register. The block works from two shadow copies, so that every
symbol is processed with one consistent set, however long firmware takes to write it.

1. A write of CTRL.APPLY = 1 makes an apply pending.
2. When ingest starts a symbol (takes its carrier 0) and an apply is pending, all
   settings are copied into the ingest copy, and the apply is no longer pending. The
   impulse test of that symbol uses the ingest copy.
3. When ingest takes carrier 511 of that symbol, the whole ingest copy is copied into
   the detection copy. Detection and the covariance update of that symbol use the
   detection copy.

So a symbol always uses the set that was applied before its carrier 0, and writes
after that (with or without a new apply) reach only later symbols. Both copies hold
the reset values after a core reset. A read returns the register, not a copy. When
an apply and a symbol start fall in the same cycle, the apply waits for the next
symbol.

Counters
~~~~~~~~

SYMBOLS, IMPULSES, FRAME_ERRORS and OVERRUNS count up to 0xFFFF and stay there. A
write loads bits 15:0. When a write and an event meet in the same cycle, the write
wins and the event is not counted.

Initialisation sweep
~~~~~~~~~~~~~~~~~~~~

The sweep writes every carrier of both covariance sets with R11 = R22 = COV_INIT and
R12 = 0. It takes 512 cycles. It runs after every release of the core reset, with the
reset value of COV_INIT, and again on CTRL.INIT. COV_INIT is latched when the sweep
starts, so a write during the sweep reaches only the next one. While the sweep runs,
FFT carriers are dropped without being counted, and ingest then starts at the first
carrier 0 after it. The symbol buffer and the channel memory are not touched.

APB access
----------

The port follows the AMBA APB protocol with wait states: a setup cycle (psel high,
penable low), then access cycles (psel and penable high) until pready is high. The
registers live in the core domain, so every access crosses to clk and back through a
four-phase request and acknowledge handshake with two-flop synchronizers. An access
is described below. The address and write data are
held in registers without reset for the whole handshake, and so are the read data and
the error flag on the way back. An access starts at its setup cycle, so penable is not
needed to start it.

With clk at 80 MHz and pclk at 40 MHz an access takes 6 pclk cycles including the setup
cycle (150 ns), or 7 when the clock edges nearly coincide. An access that follows
another at once waits for the previous acknowledge to fall and takes about 8 cycles
(200 ns). An access refused because the APB side sees the core in reset takes 2 cycles.

Resets
------

=========  ===============  ================================================================
Reset      Minimum length   What it resets
=========  ===============  ================================================================
rst_n      100 ns           every core register and pipeline: settings and both shadow copies
                            to their reset values, counters to 0, impulse_flag low, LLR FIFO
                            empty, ingest to discard, holding register empty
presetn    100 ns           the APB side of the bridge only
=========  ===============  ================================================================

Both resets are asserted asynchronously and released through a synchronizer of their
own clock, so a reset must stay low for the minimum length with both clocks running.
Each reset may be asserted alone at any time, and both together.

While the core is in reset (rst_n low, and until 2 clk cycles after its release), FFT
carriers are ignored, and chan_ready, llr_valid and impulse_flag are low. After the
release the initialisation sweep runs. A carrier 0 is taken from the 515th clk edge
after rst_n rises (the 516th when the release meets an edge), and carriers before it
are dropped without a count.

The APB side sees the core's reset status only through a two-flop synchronizer on
pclk. It sees the core in reset from the second rising pclk edge after rst_n falls,
and running from the second rising pclk edge after the core leaves reset (the third
in either case when the change meets an edge). An access whose setup cycle starts
while it sees the core in reset ends with PSLVERR after 2 cycles and has no effect.

An access still in progress at the edge from which the APB side sees the core in
reset ends at the next edge, so pready is high from the third rising pclk edge after
rst_n falls at the latest (the fourth when the fall meets an edge). It ends OKAY if the
APB side has seen its acknowledge by the edge from which it sees the core in reset, and
a read then returns the data read before the reset. Otherwise it ends with PSLVERR. Either way every
register then has its reset value.

While only presetn is low, the core keeps running with its register values and its
traffic is not disturbed. An APB access that is in progress when presetn falls is
abandoned by the bus. If its request had reached the core, the core still performs it;
otherwise it is not performed. An access that starts in the first cycle after presetn
rises completes normally if the APB side sees the core running from the next pclk
edge, and otherwise ends with PSLVERR. It gets 1 extra wait cycle (2 when presetn rises
at a pclk edge), and takes 3 cycles when it is refused. presetn's minimum length
(100 ns) is longer than the core's longest response (about 75 ns), so a request in
flight always completes before a new one can start.
