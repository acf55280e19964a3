Mersey-NSD plan
===============

Mersey-NSD is the impulsive-noise suppressor and 2x2 MIMO detector of our powerline
smart-grid modem. It sits between the receiver's FFT and the deinterleaver. For every
OFDM symbol it takes 512 carriers on the two receive ports (L-N and L-PE), decides
whether the symbol was hit by impulsive noise, whitens each active carrier with the
noise covariance of the chosen state, factors the whitened 2x2 channel, and sends four
6-bit max-log LLRs per active carrier. Each of the two streams carries QPSK.

The block is one flat level, ``mersey_nsd``, on sky130hd with nine
sky130_sram_2kbyte_1rw1r_32x512_8 macros, clocked at 80 MHz and timed at
ss_100C_1v60. What is seen at its ports and registers is in ``doc/interface.rst``.
This document is the specification of everything behind them: the arithmetic, the
memories and their schedule, the pipeline, the clocks, resets and modes, and the
floorplan.

Rates
-----

A symbol lasts 40.96 us plus a 5.56 us guard interval, 46.52 us in all, which is
3721.6 core cycles. The FFT delivers the 512 carriers over 40.96 us, one every 6.4
cycles on average, and then pauses for about 445 cycles.

Detection runs at one active carrier every 6 cycles. It can only start once carrier
511 has arrived, because the impulse decision needs the whole symbol. A full symbol
then takes 3072 cycles of detection, so detection of carrier k of symbol n happens at
about 8 + 6k cycles after carrier 511 of symbol n, while ingest writes carrier k of
symbol n+1 at about 451.2 + 6.4k cycles. Detection gains 0.4 cycles per carrier on the
FFT, so carrier 0 is the tightest point (see Overrun margin).

Units
-----

==================  ===================  ===================================================
Unit                Module               Job
==================  ===================  ===================================================
Ingest              nsd_ingest           FFT port register, carrier order, symbol buffer
                                         writes, feed of the impulse detector, overrun rule
Impulse detector    nsd_impulse          per-carrier power test, count, symbol decision
Sequencer           nsd_sequencer        6-cycle slot, memory port schedule, issue and
                                         credits, initialisation sweep, channel port
Whitening and QR    nsd_whiten_qr        Cholesky whitening of y and H, QR of the whitened
                                         channel, on a pool of shared multipliers
Reciprocal root     nsd_rsqrt            1/sqrt with one Newton step, three per carrier
Max-log detector    nsd_maxlog           metrics of the 16 QPSK pairs, LLRs, output FIFO
Covariance tracker  nsd_covtrack         residual, sample covariance, forgetting update
Register bank       nsd_regbank          registers, shadow copies, counters
APB bridge          nsd_apb_bridge       APB slave on pclk, handshake to the core domain
==================  ===================  ===================================================

The wrappers are ``nsd_sram`` (one macro with capture flops on both read ports),
``nsd_clock_gate`` (sky130_fd_sc_hd__sdlclkp, with SCE on scan_en), ``nsd_sync``
(two-flop synchronizer) and ``nsd_reset_sync`` (asynchronous assert, synchronous
release, bypassed by test_mode).

Arithmetic
----------

The reference model ``model/nsd_model.py`` is the definition, and the RTL matches it bit
for bit. This section gives the same arithmetic in words. All values are two's
complement unless called unsigned. ``rnd(x, s)`` adds 2^(s-1) and shifts right by s
(round half up). ``sat16`` and ``sat6`` clamp to the signed range of that width.
Right shifts of negative values floor.

Scales
~~~~~~

The receiver model is y = 4 H x + n with x in {+-1 +- j}. Samples y are 16 bits, and
channel entries 12 bits, so 4 H x spans the 16-bit range at full scale. Covariance
entries are kept in "R units" of \|y\|^2 / 256, so a carrier whose residual has a mean
power of 256 \|y\| LSB^2 has R11 = 1. R11 and R22 are unsigned 16 bits, R12 is complex
with signed 16-bit parts. The whitened signal and channel have unit noise power per
complex sample and 7 fractional bits. The QR outputs have 6 fractional bits.

======================  =========  ============  =========================================
Value                   Width      Fraction      Range (true units)
======================  =========  ============  =========================================
y, received sample      s16        0             +-32768
H, channel entry        s12        0             +-2048 (4 H in y units)
R11, R22                u16        0             0 to 65535 R units
R12 (each part)         s16        0             +-32768 R units
l21 (each part)         s16        6             +-512 sqrt R units
w, Hw (each part)       s16        7             +-256
q1 (each part)          s16        14            +-2
r11, r12, r22, z1, z2   s16        6             +-512
A, B, C                 s34        12            metric terms
coarse LLR              s16        2             +-8192 nats
LLR out                 s6         0             +-32 (LLR_SCALE units)
======================  =========  ============  =========================================

Reciprocal square root
~~~~~~~~~~~~~~~~~~~~~~

nsd_rsqrt takes an unsigned v (clamped to at least 1, below 2^34) and returns a
mantissa m, an exponent e and a root s with 1/sqrt(v) = m 2^(e-29) and
sqrt(v) = s 2^(1-e).

1. Normalise by an even shift: shift = 32 - bitlength(v), less 1 if odd. e = shift/2,
   in -1 to 15. The normalised value N = v << shift (or >> -shift) lies in
   [2^30, 2^32), and M = N >> 16 in [2^14, 2^16).
2. Seed: x0 = SEED[(M >> 10) - 16], from a 48-entry table with
   SEED[i-16] = floor(2^21 / sqrt((i + 0.5) 2^10) + 0.5) for i = 16 to 63.
3. One Newton step: t = (x0 x0) >> 13, u = M t, h = (3 2^29 - u) >> 15,
   m = (x0 h + 2^14) >> 15, clamped to 1 .. 16384.
4. Root: s = (M m) >> 14.

The relative error over the whole range is below 4e-4 for m and 5e-4 for s. The step uses
three unsigned multiplications of 16x16 or less, and the root a fourth.

Whitening
~~~~~~~~~

The covariance R = L L^H is factored as L11 = sqrt(R11), L21 = conj(R12) / L11 and
L22 = sqrt(R22 - |L21|^2), and the whitened vector is L^-1 y.

1. (ma, ea) = rsqrt(R11).
2. l21 = sat16(rnd(conj(R12) ma, 23 - ea)), for each part.
3. d22 = max(1, R22 - ((l21_re^2 + l21_im^2) >> 12)); (mb, eb) = rsqrt(d22).
4. For the received vector: w1 = sat16(rnd(y1 ma, 26 - ea)),
   u2 = sat16(y2 - rnd(l21 w1, 9)) with the complex product at full width,
   w2 = sat16(rnd(u2 mb, 26 - eb)).
5. The same for each channel column j, with 4 H1j and 4 H2j in place of y1 and y2,
   gives Hw1j and Hw2j.

QR
~~

Column 1 of the whitened channel is normalised, and column 2 of Q is its orthogonal
complement [-conj(q21), conj(q11)]. Then R22 of the factor is complex, which costs the
max-log search nothing and saves a fourth reciprocal root.

1. norm = |Hw11|^2 + |Hw21|^2 (14 fractional bits, up to 33 bits).
   (mg, eg, root) = rsqrt(norm).
2. q11 = sat16(rnd(Hw11 mg, 15 - eg)), q21 likewise.
3. r11 = sat16(rnd(root, eg)) (a left shift by 1 when eg = -1).
4. r12 = sat16(rnd(conj(q11) Hw12 + conj(q21) Hw22, 15)),
   z1 = sat16(rnd(conj(q11) w1 + conj(q21) w2, 15)).
5. r22 = sat16(rnd(-q21 Hw12 + q11 Hw22, 15)),
   z2 = sat16(rnd(-q21 w1 + q11 w2, 15)).

Max-log detection
~~~~~~~~~~~~~~~~~

With constants dropped, the distance |z - R x|^2 of a candidate x = (x1, x2) is
-2 M(x) 2^-12, with

  M = Re(A x2) + Re(conj(x1) B) - Re(conj(x1) C x2),

A = conj(z1) r12 + conj(z2) r22, B = r11 z1 and C = r11 r12, computed exactly (12
fractional bits). With x = s + j t, every term is a sum of A, B and C parts with signs,
so the 16 metrics need additions only. For each of the four bits,
delta = max M over candidates with the bit 0, less max M with the bit 1. Then

* the hard decision bit is 1 when delta < 0,
* coarse = sat16(rnd(delta, 9)), in quarter nats,
* LLR = sat6(rnd(coarse LLR_SCALE, 8)), with LLR_SCALE unsigned 2.6.

Covariance tracker
~~~~~~~~~~~~~~~~~~

From the hard decision x and the re-read y and H:

1. e_i = sat16(y_i - 4 (H x)_i) for each receive port i.
2. E11 = min(65535, |e1|^2 >> 8), E22 likewise, E12 = e1 conj(e2) >> 8 with each part
   clamped to s16.
3. R <- R + ((E - R) >> f) for each of R11, R22, Re R12 and Im R12, where f is FORGET's
   shift for the chosen state (0 replaces R by the sample). The result always lies
   between the old R and E, so it needs no clamp.

Impulse detector
~~~~~~~~~~~~~~~~

For each carrier, p_i = (y_i,re^2 + y_i,im^2) >> 8 for both ports, and the carrier hits
when p_1 > (R11 T) >> 4 and p_2 > (R22 T) >> 4, with T = IMP_THRESH (unsigned 12.4) and
R11, R22 from the background set. The symbol is an impulse symbol when the number of
active carriers that hit is at least IMP_COUNT.

Multiplications
~~~~~~~~~~~~~~~

==================  ===========  ==========================================
Where               Per carrier  Multipliers
==================  ===========  ==========================================
Whitening           28           shared pool
QR                  40           shared pool
Reciprocal roots    10           own, three nsd_rsqrt units
Max-log             16           own
Covariance tracker  8            own
Impulse detector    6            own (per FFT carrier, up to one per cycle)
==================  ===========  ==========================================

The pool takes 68 operations per carrier. Twelve multipliers give 72 slots in the
6-cycle initiation interval, so 12 is the smallest pool that keeps the rate, and 13 and
14 leave more slack for the schedule. The schedule for each value of MULTIPLIERS is a
table in ``rtl/nsd_schedule_pkg.sv``, written by ``model/gen_schedule.py``.

Memories
--------

==================  ===============  ================================  ==================  ==================================
Instances           Group            Word                              Written by          Read by
==================  ===============  ================================  ==================  ==================================
u_sym0, u_sym1      symbol buffer    {Q, I} of port L-N, of L-PE       ingest (port 0)     detection, tracker (port 1)
u_chan0..u_chan2    channel          chan_data 31:0, 63:32, 95:64      channel port (0)    detection, tracker (port 1)
u_bgcov0, u_bgcov1  background set   {R22, R11}, {Im R12, Re R12}      tracker, sweep (0)  detection, tracker (0); ingest
                                                                                           variances (u_bgcov0 port 1)
u_imcov0, u_imcov1  impulse set      as the background set             tracker, sweep (0)  detection, tracker (0)
==================  ===============  ================================  ==================  ==================================

The carrier index is the address in every macro. A macro samples its inputs on the
rising edge and delivers read data after the falling edge, about 0.5 ns later at the
typical corner. The macros have only a typical timing view, derated by 10%, which
leaves about 5 ns before the next rising edge. ``nsd_sram`` therefore captures both read
ports in flip-flops at the macro pins with no logic in front of them, and the data of a
read sampled at edge t is in the capture flops after edge t+1.

Slot schedule
~~~~~~~~~~~~~

Detection runs in 6-cycle slots. Offsets below count from the edge at which the macros
sample a carrier's detection read, and the phase is the offset modulo 6.

======  ======  ===================================================================
Offset  Phase   Action
======  ======  ===================================================================
0       0       detection read of the carrier issued in this slot: chosen set port 0
                (both macros), symbol buffer and channel port 1
2       2       read data in the capture flops, whitening and QR takes it
59      5       QR outputs to the max-log detector
70      4       tracker re-read of y, H and R on the same ports, for the carrier
                issued 11 slots earlier
71      5       hard decision and LLR word; the word enters the output FIFO
72      0       covariance tracker takes the re-read data
81      3       write-back on the chosen set's port 0 (13 slots after the read)
======  ======  ===================================================================

So the chosen set's port 0 is busy in phases 0, 3 and 4, and port 1 of the symbol buffer
and channel in phases 0 and 4. The tracker re-reads y, H and R instead of carrying them
through the pipeline, which saves about 3,800 flip-flops. Ingest writes port 0 of the
symbol buffer and reads port 1 of u_bgcov0 in any cycle, and the channel port writes
port 0 of the channel macros in any cycle that its rule allows.

Every macro input comes from a flip-flop except at the first read of a symbol, where the
decision flop reaches the chosen set's chip selects through two or three gates.

Read-write collisions
~~~~~~~~~~~~~~~~~~~~~

A macro returns undefined data when port 1 reads the address that port 0 writes in the
same cycle. This never happens, for these reasons:

* Symbol buffer: ingest writes carrier k of a symbol only when the write-back pointer is
  above k, that is when every read of carrier k of the symbol in detection is done. The
  detection of the new symbol starts only after ingest has finished it.
* u_bgcov0 port 1: ingest reads carrier k under the same rule. The pointer moves one
  cycle after the write edge, so the tracker's write of carrier k is done too.
* Channel: the channel port writes carrier j only when j lies outside the range from the
  write-back pointer to the next carrier to be read, so no detection read or re-read of
  j can fall in the same cycle.
* u_bgcov1 and the impulse set never read on port 1.

Assertions in ``nsd_sequencer`` and ``mersey_nsd`` check each rule in every simulation.

Pipeline timing
---------------

Decision budget
~~~~~~~~~~~~~~~

The first covariance read of a symbol must come at most 9 cycles after its last carrier
arrives. The slot counter therefore starts on the decision, never free running (design
review R1). Edges count from the one that loads carrier 511 into the FFT port register.

====  =====================================================================
Edge  Action
====  =====================================================================
0     carrier 511 in the FFT port register, index checked, carrier taken
1     buffer stage: symbol buffer write, variance address to u_bgcov0 port 1,
      carrier fed to the impulse detector (the macro samples the address here)
2     variance sampled by u_bgcov0 port 1 (data after the falling edge)
3     variance in the capture flops
4     first multiplier stage (threshold products)
5     second multiplier stage
6     compare and count, including carrier 511
7     decision flop and impulse_flag; the decision selects the chosen set's chip
      select through two or three gates
8     first covariance read sampled by the chosen set (budget: 9)
====  =====================================================================

The buffer stage costs one cycle of the budget. It is there so that carrier 0 of a
symbol is tested with the settings that its own start loads (see the interface,
Settings and their shadow copies). The ``first_read_in_time`` assertion checks edge 8 on
every symbol, and the workload run covers every phase of the arrival of carrier 511
against the clock over its symbols.

Latency and output FIFO
~~~~~~~~~~~~~~~~~~~~~~~

============================================  ==========
Figure                                        Cycles
============================================  ==========
whitening and QR (WQR_LATENCY)                57
max-log detector (MAXLOG_LATENCY)             12
covariance tracker (COVTRACK_LATENCY)         8
L, detection read to write-back               81
carrier 511 to impulse_flag                   7
carrier 511 to the first LLR word             80
============================================  ==========

The last two count clk edges from the one that samples carrier 511. llr_valid of the
first word rises after the 79th, so with llr_ready high the word is transferred on the
80th.

A carrier is issued only when the output FIFO has room for it and for every carrier
already in flight, so the datapath never stalls once a carrier has started. With
llr_ready high, a carrier holds its credit for about L cycles, so sustaining one carrier
every 6 cycles needs ceil(L/6) + 1 = 15 credits, and the FIFO has 15 entries (design
review R5). The next active carrier is found from the detection copy of the mask while
the current one waits for its slot, so a gap of masked carriers of any length costs no
slot.

Overrun margin
~~~~~~~~~~~~~~

Without a stall, the active carrier of rank k of symbol n is written back about
88 + 6k cycles after carrier 511 of symbol n, and the write-back pointer passes it two
cycles later. With the product's timing, carrier k of symbol n+1 arrives 451.2 + 6.4k
cycles after carrier 511 of symbol n. The margin is therefore about 361 + 0.4k cycles,
at least 361 at carrier 0.

A stall of llr_ready delays the write-backs by its length, less what the credits absorb:
with llr_ready high about 13 of the 15 credits are in use, so two more carriers issue
during a stall, and issue resumes within one slot after it. For a stall that starts when
a symbol's first LLR word is taken, with every carrier active and carrier 0 of the next
symbol 446 cycles after carrier 511, the longest stall that loses nothing is **382
cycles** (4.8 us). The product's gap is 451.2 cycles, so at its timing the figure holds
with about 5 cycles to spare. A longer one makes the
next symbol overrun (it is dropped and counted), and the symbol in detection is never
affected. Back-pressure spread over the symbol adds up in the same way.

Clocks, resets and modes
------------------------

=====  =====  ================  ==========  ====================================================
Clock  Port   func              shift       Sinks
=====  =====  ================  ==========  ====================================================
clk    clk    12.5 ns (80 MHz)  50 ns       every core register and all 18 macro clock pins
pclk   pclk   25 ns (40 MHz)    50 ns       the APB side of the bridge and its synchronizers
=====  =====  ================  ==========  ====================================================

The two clocks are asynchronous. The only crossings are the bridge's request and
acknowledge (``nsd_sync``, two flops each, four-phase), the held address, write data,
read data and error flag (qualified by them, without reset), the core-reset status
into pclk (``u_core_alive``, an ``nsd_sync`` on pclk that samples the core's
synchronized reset as data, so the APB side sees its fall and its rise two pclk edges
later; test_mode holds its input high, since in scan test the bypass would feed it from
the rst_n pin), and the two resets. The constraints bound every crossing path with
``set_max_delay -ignore_clock_latency`` and drop its hold check, each with its reason in
``constraints/mersey_nsd.sdc``.

rst_n and presetn assert asynchronously and release through ``nsd_reset_sync`` in their
own domain, so each must stay low for 100 ns with both clocks running. That covers two
pclk edges for the core-reset status to reach the APB side and the core's longest
response to an APB request (about 75 ns). What a reset of one domain alone does is
specified in the interface.

Modes are ``func`` (test_mode = scan_en = 0) and ``shift`` (both 1 by case analysis, both
clocks at 20 MHz). In shift, test_mode bypasses the reset synchronizers and scan_en
opens every clock gate. Eight scan chains are stitched by location after global
placement, chains 0 to 6 on clk in vertical bands of equal count and chain 7 on pclk,
so no chain mixes clocks. In release 1.0's final database (R28) the clk chains hold
1,401 or 1,402 flops and chain 7 holds 86, 9,896 scan flops in all. Release 1.1 keeps
the 9,896 flops, since its RTL is unchanged, and its chain lengths are read from its
own placed database.

Clock gates (``nsd_clock_gate``, sdlclkp with SCE on scan_en) sit at every configuration
register write enable and each shadow copy load (28 in the register bank), on the
detection datapath (open from the decision until the last carrier is written back), and
on the impulse detector (open while any stage holds a carrier, design review R4).

Clock tree
~~~~~~~~~~

Release 1.1 replaces 1.0's clock tree to save clock power, as the clock plan for 1.1
proposes. The flow builds both trees itself, in ``flow/cts.tcl`` with
``flow/clock_tree.tcl``, and the tool's tree builder is no longer used. Where the tree
as built differs from that plan (nine trunk stages rather than eight, for one), this
section follows the flow. Every clk sink passes the same sequence of cells:

#. the root, a clkbuf_16 beside the pin,
#. the trunk, with the same number of clkbuf_16 on every path (nine in run R31),
#. a region driver,
#. a clock gate, which is the RTL's gate, a copy of it or an always-open gate,
#. a leaf buffer, which drives the registers and SRAM clock pins.

That makes 13 cells from the root to a register, against 14 to 22 in release 1.0
(R28). Balance comes from the equal depth, from equal loads at each level and from
wire, so the tree has no pads, delay cells or trimmed taps. It must keep the skew within
0.6 ns at every corner on both the nominal and the maximum extraction, the slew within
150 ps at the register clock pins at tt, and the SDC's 0.75 ns at every clock pin.

The root stands 12 um inside the die edge in front of its pin. Where the pin faces a
channel between macros, the root moves along the edge to the middle of that channel,
which puts clk's root between u_sym1 and u_chan0 at about (12, 1495) um. Without it the
board's driver (buf_4 in the constraints) would see the whole run to the first branch
point.

The sinks of a clock are grouped by enable and by region. The enable is the RTL gate
that clocks the sink, or none for a free register or an SRAM clock pin, and a region is
a 250 um square. A group of fewer than 8 sinks joins the nearest group of the same
enable. Each group is then halved at the median across its longer side until a driver
in the middle of each part carries no more than its limit, level by level from the
sinks up:

===============  ==========================================  =========
Driver           Loads                                       Most load
===============  ==========================================  =========
leaf buffer      registers and SRAM clock pins of one group  100 fF
gate             leaf buffers of one group                   45 fF
region driver    gates of one region                         100 fF
===============  ==========================================  =========

The load of a net is its pins plus 0.156 fF per um of the rectilinear spanning tree
from a driver at the pins' mean. That figure was fitted on R28's 1,676 routed gate
nets, so the split follows what routing will give rather than the placement estimate.
A register clock pin counts 1.85 fF and an SRAM clock pin 6.89 fF.

Flat synthesis gives one gate for each enable however many registers it drives
(``u_detect_gate`` alone clocks 6,744 in R28). The tree gives every gate net of a group
its own gate. The RTL gate takes the first, and each further one is a copy (the same
logic on the same CLK, GATE and SCE nets), so an enable gets one gate in each region
where it has registers, and a second or third only where 45 fF would not hold its
leaves. Every register keeps its enable and its scan path. The free registers and the
18 SRAM clock pins get always-open gates, so that they pass the same cells as the gated
ones. Each is an sdlclkp with GATE tied high by a conb_1 beside it and SCE on the scan
enable of the nearest RTL gate. Sign-off's lock, design, structure and equivalence
checks pass on R31's tree database with these gates in it (design review, case K5), so
no buffer stands in for them. pclk has no gates, and its leaf buffers hang from its
region drivers.

Each driver's cell is chosen by the load on its net, from classes within which a
level's delay stays within about 25 ps for buffers and 38 ps for gates at ss. A net
that falls short of a class is given wire up to that class's least load.

=============  ================================================  ===============
Level          Cell and net load                                 Nets given wire
                                                                 in R31
=============  ================================================  ===============
leaf buffer    clkbuf_4 25 to 31 fF, clkbuf_8 48 to 60 fF,       256
               clkbuf_16 80 to 100 fF
gate           sdlclkp_2 28 to 32 fF, sdlclkp_4 40 to 45 fF      252
region driver  as the leaf buffer                                54
=============  ================================================  ===============

sdlclkp_1 is not used, because its slow edge moves the leaf below it by 16.5 ps per fF
at ss (design review, case K12). In R31 the path from a region driver's input to its
leaf buffer's output reads 1.277 to 1.458 ns at ss, balance wire included.

The wire is added as a stub. A stub is a diode_2 placed so far from the net's nearest
pin that the route to it adds the missing load. The diode only gives the router a pin to
reach, and its own 1 fF counts as load. Of the four directions from the driver, the one
whose legal point comes closest to the wanted length is taken, and a stub shorter than
5 um is left out. Balance uses the same stubs, and R31's tree has about 1,500 of them.

The tree is balanced on the latest late arrival among the sinks of each leaf buffer at
ss, as ``make clock-skew`` reads it (the SDC's derates, func mode). A leaf needs the
latest arrival of all leaves less its own. From the root down, every trunk buffer,
region driver, gate and leaf buffer gets a stub on its output net for the part of the
need that all leaves below it share, less what the cells above it already give. The net
drives only its own branch, so the wire delays nothing else. A round gives 70% of that
need, sized by the cell's delay per fF at ss and capped per cell, and the next round
takes the rest.

==========  ===============  ==========================
Cell        ps per fF at ss  Most wire a round
==========  ===============  ==========================
clkbuf_16   1.6              120 fF (15 fF on a leaf net)
clkbuf_8    2.6              30 fF (8 fF on a leaf net)
clkbuf_4    4.8              15 fF (4 fF on a leaf net)
sdlclkp_4   5.0              10 fF
sdlclkp_2   8.0              10 fF
==========  ===============  ==========================

Given the whole need at once, the early leaves overshot, since the wire's resistance and
the slower edge into the next stage add to the cell's own delay. The latest arrival then
rose by 0.1 ns a round while the spread stayed at 0.23 ns (R31). The tree stage runs up
to four rounds on the placement estimate, for needs of 8 ps or more, and counts the
wire at the 0.215 fF/um that the estimate gives met3. In R31 the spread of the leaves'
latest sinks at ss went from 0.723 ns as built to 0.374, 0.246, 0.113 and 0.095 ns. The
trunk stage adds up to two rounds on its extracted trunks (see below).

The trunk runs from the root to the region drivers. Each branch point drives up to four
branches. Its drivers are halved at the median across the longer side of their extent
and each half again, and it stands in the middle of its branches' own points. A run
longer than 600 um gets clkbuf_16 repeaters evenly along it, on whichever of its two L
shapes needs the smaller moves to put them on rows, so the trunk runs in the channels
and over the logic. Every cell of the tree goes to the nearest point of a row, 10 um
clear of its ends, so that it stands in a channel or beside a macro rather than on one.
Every path then gets the same count of clkbuf_16 from the root to its region driver,
and a run that is shorter than the deepest one at its level gets more repeaters, as
short stages. In R31 that is nine on every path and 118 in all, above 89 region
drivers.

A trunk net is a clock net with a clock buffer, inverter or delay cell below it,
directly or through clock gates. The rule's trunk runs from the root to the last buffer
before the leaves, so the port and root nets, the trunk, the region nets and the gate
nets are all trunks. Only a leaf buffer's net to its registers, SRAM pins and stubs is a
leaf net, and it stays a regular net that is routed with the signals. The tree stage,
the trunk stage, global routing and the manufacturability report take this one
definition from ``flow/clock_nets.tcl``, and the report finds every trunk shape off
met3 and met4 outside the via stacks at its pins. The definition also takes every net
driven by a gate's GCLK, whatever its signal type, because the RTL gates' output nets
keep the type that synthesis gave them and R31's first trunk list missed all 30. A net
is not a trunk just because a clock buffer drives it, since repair puts clkbuf cells on
signal nets too (scan enable, for one).

No trunk may drive a register or macro pin as well. Holding such a net fixes its
registers, and repair at global routing then failed on them (run R19, design review
case C5). Besides their stubs, region nets drive only gates and gate nets only leaf
buffers. The tree stage stops on any trunk with another load, and on a clock port that drives anything but its
root. It types every trunk as a clock net and lists them in
``build/flow/clock_trunk_nets.txt``, one a line. R31's tree has 530 of them.

Once the tree is balanced, the stage reads the SDC again with propagated clocks. Every
port delay then names as its reference pin the clock pin of the register whose arrival
lies nearest the mean, so the port budgets count from the built tree's mean arrival.
Every later stage reads the SDC the same way, on its own parasitics. R31's tree arrives
6.30 to 6.39 ns after the pin at ss on the placement estimate, and its leaves' latest
sinks 5.03 to 5.22 ns on the routed trunks of the trunk stage (nominal extraction). The
integration notes (Clock latency and skew) give release 1.1.1's insertion, from run
R43's Liberty models (5.490 to 5.840 ns at ss), beside 1.1's and 1.0's (design review,
case K7).

Repair then works on the built tree. Design repair (slew, capacitance and fanout) comes
first, and the tree database ``5_0_tree.odb`` is written after it. Setup repair follows
with a 0.05 ns margin on half of the violating endpoints, then hold repair with a
0.10 ns margin for the routed parasitics. The stage legalizes, stops on any placement
violation and writes ``5_cts.odb`` with the trunk list.

In run R07, where only global routing was given the trunks' layers, the detailed router
left met1 and met2 wires on 3,545 of 4,648 trunks. So we route them first, in a stage
of their own between the tree and global routing (``flow/clock_route.tcl``), which stops
unless its list names as many nets as the rule finds. Every cell on a trunk first gets
a site of padding on each side, since two trunk pins side by side under a strap left a
spacing violation between their via stacks that the router could not clear. In 1.1
that covers the gates, leaf buffers and stubs as well. Global and detailed routing then
see only the trunk nets and only met3 and met4, so a trunk reaches each li1 pin through
a via stack and nowhere else leaves those layers. A held wire cannot be repaired later,
so the stage stops on any router violation or unrouted trunk.

While the trunks are routed, met3 and met4 are obstructed in a band of 1.0 um outside
every macro edge, and the obstructions are removed before the stage writes its database.
In run R33 (1.1's first routing) a region trunk ran on met3 0.34 um above the pin edge
of u_imcov0, and the detailed routing of the signals ended with nine shorts between
held trunks and the met3 pads of signal vias beside SRAM pins on three macro edges,
which no later round could move. A band of 1.5 um made the trunks detour, and the
leaf-input spread ended at 0.312 ns, over the stage's 0.28 ns (run R35); with 1.0 um it
ended at 0.169 ns on the nominal and 0.180 ns on the maximum extraction (run R36). The
first rows beside and above a macro start beyond its 2 um halo, so no trunk pin lies in
a band, and the stage stops if one does.

The global route of this session carries only the trunks, so its overflow is theirs.
The region and gate nets with their wire to class share met3 and met4 with the straps
and reserved tracks, worst at the inner corner of the L (the notch's lower left corner
at (1812, 1661) um). The stage therefore reports the overflow with every gcell within
300 um of that corner listed (design review, case K13), but does not stop on it.

The routed trunks are then extracted at the kit's nominal rules and timed at ss, with
the leaf nets on the placement estimate. Up to two rounds of balance give the early
branches wire on their trunk, region and gate nets, for needs of 15 ps or more, and
each round routes the changed trunks again incrementally. The new stubs are legalized
on a site of padding with every other cell locked, and only those trunks lose their
wires. pclk is not balanced again here.

A held trunk gets no diode from the antenna repairs that come after it, which see only
regular nets. In run R23, sign-off found 46 trunks over the met3 side-area ratio at a
clock buffer's input, up to 10.4 times the limit of 400 that holds without a diode.
There a met3 piece reaches the input before met4 joins it to its driver. So the trunk
stage checks its own routes for antennas, puts a diode beside each input over the
ratio, with every other cell locked and a site of padding on the diode, and routes
those trunks again incrementally, until no trunk input is over. After five rounds of
diodes it stops. A diode lifts the limit to about 2,900 and each further diode by about
170. Routing every trunk again in each round broke the rule elsewhere (54, 13, 8 and 5
pins over in four rounds, run R24), and routing only the changed trunks went from 54
pins over to 22, 6, 1, 1 and none, with 84 diodes in five rounds.

After the antenna rounds, the spread of the clk arrival at the leaf buffers' inputs at
ss must be within 0.28 ns on both the nominal and the maximum extraction, or the stage
stops, since a miss found after the trunks are held would mean routing them again. The
limit is what the skew budget of the clock plan for 1.1 (Skew budget) gives the trunk,
the region drivers and the gates at ss, out of the 0.6 ns of skew.
``make clock-leaf-spread`` reads the same spread against the same limit on any
database.

The stage then measures every polygon of every trunk on met1 to met4 against the
layer's minimum area (``flow/trunk_min_area.tcl``). In run R37 a trunk came down from
met4 to the clock pin of clk_open_gate_60 through a via stack whose met3 polygon, the
via2 and via3 pads and two short wire pieces, covered 0.231 um2 against 0.24 um2. The
stage's router read it clean, every later routing held the trunk as it was, and
sign-off's routing check and its DRC deck (m3.6) found it in the final layout. Each
polygon under the minimum gets a piece of wire on its own net, along the layer's
preferred direction from one of its vias, long enough for the minimum area and
0.02 um2 more, and at least the layer's spacing from every other trunk shape, supply
shape, macro and obstruction. The stage stops on a polygon that no piece mends, and
reads the antenna rule once more with the pieces in. On R37's trunk database it found
that one polygon (0.218 um2 by its own measure, which counts the via pads of the
technology LEF) and brought it to 0.274 um2.

The trunk stage balances the tree on the trunks extracted alone. The signals that
detailed routing puts on the next tracks then add coupling capacitance. In run R37 the
trunks' capacitance on the kit's maximum rules rose from 17.1 pF at the trunk stage to
25.5 pF after detailed routing (median 1.52 times a trunk, 1.00 to 2.26 times), and the
leaf buffers' inputs, 0.169 ns apart at the trunk stage, came 0.57 ns apart at ss in
the final layout: those in the west of the die rose by up to 1.18 ns, those in the east,
u_imcov1's early group among them, by 0.60 ns. That, and not the leaf nets, made R37's
skew of 0.731 ns; the leaf level changed by 0.02 ns at the median.

So before the trunks are held, every trunk wire of at least 5 um in its layer's
preferred direction (met3 horizontal, met4 vertical) gets an obstruction on its own
layer over the next track on each side, from the layer's spacing beyond the wire to
the far edge of a wire on that track (``flow/trunk_spacing.tcl``). The nearest signal
then runs two tracks away. An obstruction stops 1 um short of each end of its wire,
where via stacks and junctions lie, and is cut round any other shape that would come
within the layer's spacing of it; pieces under 1.25 um are left out. On R37's trunks
that gives 6,026 obstructions over 177 of the 258 mm of long wire sides (69%); what
stays open lies beside other trunks, supply straps, reserved tracks or macros, which
the trunk stage's extraction sees already or which carry no signal. The obstructions
stay through global routing, detailed routing and every ECO round, in the database and
in each DEF that the routing sessions read, and the final stage removes them, from the
list ``build/flow/clock_trunk_keepouts.txt`` that the trunk stage writes, before the
fill; it stops if one of them is missing. ``make trunk-geometry-cases`` shows both
procedures on trunks built from the technology LEF.

The keep-outs took only a sixth of what routing adds (trial R38b: 24.15 pF after
routing against R37's 25.47 pF, skew at ss on the maximum extraction 0.584 ns against
0.722 ns at the same stage), since most of it comes from many small crossings, and
u_imcov1's SRAM clock and capture flops stayed the earliest sinks. What routing adds is
smooth over the die but not uniform: in 200 um squares it varies by 0.027 ns about
the square's mean, while a uniform scale of every capacitance fitted it worse than no
scale (``runs/r38_trunk_coupling_trials.rst``). So the trunk stage takes it per leaf
from an earlier routed run of the same tree. ``flow/clock_leaf_offsets.tsv`` gives each
leaf what routing added to its latest sink at ss, less the mean over all leaves
(``make clock-leaf-offsets``, from the trunk stage's and the routing stage's databases
of one run, ``scripts/leaf_latest.tcl`` and ``scripts/clock_leaf_offsets.py``). The
balance and the spread check count each leaf's arrivals with its offset, the stage
stops before it routes anything if the table does not name exactly the leaves of its
tree, and with offsets the balance runs up to six rounds, since a gate takes at most
its stub limit a round. The table is generated and committed with its generator; a
changed tree needs a routed run without it (remove the file) and the table made again.
Release 1.1 (run R39) was built without a table: its routed skew at ss on the maximum
extraction read 0.590 ns before the ECO rounds and 0.596 ns in the final layout, and
release 1.1.1 (run R43, also without a table) read 0.367 ns there. With
R38b's table (commit 4c6a7c9) the trunk stage of trial R38d took six rounds, and its
routed skew read 0.474 ns on the same extraction; that table is not on main, since no
full run has been made with it.

The detailed router would reroute the trunks with the signals whatever their wire type,
so the stage then makes each trunk a special net with its shapes as special wires,
removes its guides and fixes every cell on it, the gates and leaf buffers included.
The regular wire stays with it, for the global router to count as used capacity and
for the routing stage to restore after its last pass.

Run R31 built the 1.1 tree on release 1.0's placed database and read both trees with the
same scripts at the tree stage's output, on the placement estimate, in func mode, over
9,810 register and 18 SRAM clock pins. Clock power is OpenSTA's at tt with each enable
open as on sign-off's workload (``make clock-power``). On R28's trunk-stage database
this method reads 33.60 mW, against sign-off's 32.59 mW on 1.0's final database. The
slack rows give the tree before timing repair, after the tree stage's repair and after
global-route repair. The last comes from R31's second run of the trunk stage and
global routing, after the trunk rule took in the RTL gates' output nets.

=================================  ========================  ==========================
Figure                             1.0 (R28)                 1.1 (R31)
=================================  ========================  ==========================
clock cells, clk and pclk          3,045                     1,106
root and trunk (clkbuf_16)         1 and 105                 1 and 118
pads and gate delay cells          540                       none
taps or region drivers             183 taps                  89 (clkbuf_16 34,
                                                             clkbuf_8 30, clkbuf_4 25)
buffers below the taps             524 clkbuf_16             none
gates                              1,676 sdlclkp_4           316 (sdlclkp_2 254,
                                                             sdlclkp_4 62)
leaf buffers                       none                      572 (clkbuf_16 380,
                                                             clkbuf_8 173, clkbuf_4 19)
pclk                               16 clkbuf_16              10 (clkbuf_16 5,
                                                             clkbuf_8 5)
cells from the root to a clk sink  14 to 22                  13
wire stubs (diode_2)               none                      about 1,500
trunk nets                         759                       530
clock power at tt                  33.96 mW                  20.92 mW
skew at ss / tt / ff               0.305 / 0.220 / 0.172 ns  0.092 / 0.074 / 0.063 ns
insertion at ss                    7.140 to 7.445 ns         6.296 to 6.389 ns
insertion at tt                    4.081 to 4.301 ns         3.640 to 3.714 ns
insertion at ff                    2.786 to 2.958 ns         2.500 to 2.563 ns
spread at the leaf inputs at ss    no leaf buffers           0.092 ns
worst clock slew at ss / tt / ff   not read                  0.473 / 0.317 / 0.247 ns
setup ss / hold ff, before repair  -0.649 / -0.250 ns        -0.563 / -0.190 ns
setup ss / hold ff, after repair   +0.082 / +0.086 ns        +0.112 / +0.094 ns
setup ss / hold ff, global route   -0.102 / +0.059 ns        -0.125 / +0.095 ns
trunk overflow in the trunk stage  2 gcells                  2 gcells
=================================  ========================  ==========================

By level, the 1.1 clock power is 5.48 mW in the root and trunk, 2.49 mW in the region
drivers, 3.02 mW in the gates, 9.78 mW in the leaf buffers with the leaf nets and
0.14 mW in pclk, so the saving is 13.0 mW (38%) on the same method. The worst clock slew
of the tree stage is at the far end of a balance stub, not at a register.

On R31's tree the trunk stage routed and held the 530 trunks without a violation and put
36 diodes on trunk inputs in four antenna rounds. None of its 2 gcells of overflow lies
within 300 um of the inner corner, and its check at the leaf inputs passed on both
extractions. With the leaf nets estimated, the leaves' latest sinks then arrive at ss
5.026 to 5.224 ns after the pin on the nominal extraction (0.197 ns apart) and 5.144 to
5.354 ns on the maximum one (0.209 ns). On the global-route database, on the placement
estimate, ``make clock-skew`` reads 0.244, 0.153 and 0.112 ns at ss, tt and ff and
``make clock-slew`` 0.264 ns at worst (an SRAM clock pin), both passing.

R31 stopped after global routing. Skew and slew on both extractions of a routed 1.1
database, clock power on routed wires, the 150 ps at the register clock pins at tt, the
manufacturability report, gate-level simulation and the four-state check are still to
be read on 1.1. For comparison, R28's final database reads 0.580, 0.359 and 0.259 ns of
skew at ss, tt and ff (0.565, 0.357 and 0.263 ns on the maximum extraction) and 6.70 to
7.28 ns of insertion at ss.

The routing stage keeps the trunks held. In a session read from the database, the
router crashed in its access-point write with the trunks held so (runs R13, R16), as
the sign-off notes say it does. The routing stage therefore writes the global routes and
a DEF, in which each trunk is a special net with its pins and its wire as special wires
(``flow/route_export.tcl``, ``flow/route_def.py``), routes in a session read from that
DEF (``flow/route.tcl``), puts each trunk's regular entry back into the routed DEF and
reads the result (``flow/route_import.tcl``). On the R14 routes it ran 20 rounds without
a crash (run R17), and on the layout of commit e28a866 it left no router violation after
six rounds (run R19). During routing, met4 obstructions cover the 0.62 um band between
the turned macros' pin stubs, which the router otherwise used to reach a stub from below
(run R20), and the import removes them again. The copy of a trunk into special wires
also takes the router's minimum-area patches from the DEF, since a signal routed beside
a missing patch broke m3.2 in run R19.

The routed block then gets three ECO rounds in repair mode and a last one in split mode
(``flow/eco.tcl``). Each repair round reads the parasitics
that ``flow/extract.tcl`` takes from the routed database at the kit's max and min rules,
repairs slew, capacitance, setup and hold, legalizes only the new and resized cells and
removes the wires of the nets that changed. The routing scripts then route those nets
with the trunks held and repair the antennas after routing, with the diodes padded like
busy cells. The first round sized its new buffers on nets without parasitics, and the
second repaired on the wires that the first had routed: setup went from -0.057 ns on
the routed database (the ECO's own reading, which matched sign-off's on R19) to
+0.074 ns in sign-off (runs R22, R23).

Three weaknesses of that repair stayed in run R23, and each round now handles them:

* The nets that repair creates have no extracted parasitics (EST-0027), so repair took
  them as wires of no length, and left clkbuf_1 cells at the far end of new wires of up
  to 650 um. After the repair on extracted wires, every net gets the placement estimate
  and slew and capacitance are repaired once more on it.
* Repair finds a long routed net over the slew limit on its extracted wire but sizes the
  fix on the placement estimate, which says that the driver suffices. In a third-round
  trial on R23, 51 such nets stayed over the limit (550 to 1,300 um, driven by buf_12 or
  buf_16). Each such net now gets a buf_8 halfway between its driver and its loads.
* Repair after routing adds no diode to a net that has one already (GRT-0243). Most of
  the nets left over the ratio in R23 ended at an SRAM input, whose gate area is
  0.06 um2. A buf_8 beside each input over the ratio on such a net takes the long wire
  off it, and the routing scripts repair the antennas of an ECO round twice.

Two faults of the ECO's routing showed in run R24 and are handled:

* The detailed router can stop on a pin without an access point (DRT-1231), on a net
  that the round did not change. In R24's second round it stopped so at
  u_regbank.mask_word[7].value[1]$_DFF_PN1_/SCE, with no cell within 10 um changed, and
  in the next attempt at _215696_/B. ``flow/eco_round.sh`` names each such pin in
  ``build/flow/STEP_access_pins.txt`` and runs the round again, and the round removes
  the wire of that pin's net too, so that the router connects it afresh. The third
  attempt routed; the script stops after three.
* The antenna repair's legalization released every fixed diode, those of the held
  trunks too, and moved one trunk diode by a site, off the via stack of its trunk. Only
  the diodes of regular nets are released now.

Each round's own routing puts a few nets over a limit that the round read clean before
it: after R24's second round, sign-off found 66 slew pins and 4 antenna nets. A third
round (run R25) took them to 38 and 3, on the same few long nets with many diodes and
loads, where each round buffers the inputs over the limit and routing then puts
another input of the same net over.

Those nets were not short of drive: the two read in full were driven by a buf_8, but
their routed wires went round the macros. net40843 runs 1,029 um, on met1 and met2, to
u_chan2.u_mem/din0[25] 430 um away (0.912 ns at ss), and net38369 (scan enable)
1,581 um to wire39652/A 445 um away (1.141 ns). On both, the repeaters of the three
repair rounds stood side by side at the driver: each was put halfway between the driver
and the loads' centre, off the route. The last round (5_7, ``flow/eco_split.tcl``)
repairs nothing. For each net with a pin over 0.675 ns at ss on the extracted wires
(10% under the SDC's limit), ``flow/route_split.py`` follows the routed wire from the
driver and puts a buf_8 every 300 um of path, each driving every load beyond it, so
each new net can follow its piece of the old route. Each input of a net that is over
the antenna ratio and has diodes already gets three diodes beside it. On R25's
third-round database (run R29) the round split 32 of the 35 nets over 0.675 ns with 103
repeaters (3 were shorter than 300 um along their wires) and put 9 diodes at the 3
antenna nets; its routing's antenna repair put 16 diodes on 3 nets that had none.
Sign-off then found no pin over the slew limit at any corner and no net over the
antenna ratio. With one diode an input (run R27), the new route of net36655 brought
its met4 ratio from 10,661 to 11,174 against a limit raised to 10,798, so the round
puts three.

The split round repairs no timing, so setup stands where the third round's routing left
it. In release 1.1's first full run (R37) that was -0.020 ns on one endpoint, so a
round in size mode (5_8, ``flow/eco_size.tcl``) resizes cells on the failing paths
and puts in no buffer of its own. Sizing as a session's first repair crashed OpenROAD
(``grt::GlobalRouter::addDirtyNet``), so the round runs ``repair_design`` first; in
R37 that put a clkdlybuf4s15_1 on a net with a fanout violation, sized on no wire
(EST-0027), which then drove u_bgcov1.u_mem/din0[31] at 0.778 ns, over the slew limit
in sign-off. So during that ``repair_design`` every buffer, delay cell and inverter but
buf_8, buf_12 and buf_16 is dont_use, and all of them are free again for the sizing
and the hold repair. On R37's split-round database the round then put in two buf_8 for
the three fanout violations and took setup from -0.014 to +0.063 ns as before. That
``repair_design`` sets the resizer up only when it changes something: in trial R38d it
found nothing to repair, and the first sizing move crashed as before, with 15
endpoints at up to -0.298 ns. In release 1.1's run R39 the round had no setup
violation to repair. The crash is open.

The size round's ``repair_design`` puts in buffers that no split round has read. In
run R42 it put fanout2 (a buf_8) 460 um from its driver, eco_repeater_5_5_20183; the
new net's route took 0.254 pF, and its far end reached 0.766 ns at ss on the kit's
max extraction, as in sign-off, whose electrical check failed at 0.75 ns on that net
alone. So a last round (5_9) in split mode reads the size round's routing with the
same 0.675 ns threshold. On R42's size-round database it finds that net and one other
(_111880_/Y, 0.690 ns).

The first round's antenna repair put its buf_8 beside every input over the ratio on a
net with diodes, leaf clock nets included: in R37 three stood between a leaf buffer
and a register clock pin, and the latest of them (before
u_whiten_qr.delay_line[3].taps[11]) made the latest clock pin at ss. A leaf clock net
(CLOCK signal type) now gets three diodes beside the input instead, as the split round
gives an input of a short net; on R37's routed database the round put 9 diodes at the
three clock pins.

The thresholds of the split round were set on R25's nets. On R37's third-round database
the round found 38 nets with a pin over 0.675 ns (10% under the SDC's 0.75 ns limit)
and split them with 111 repeaters; the longest path was 1,538 um, and no net was over
the antenna ratio, so no diode was placed. A buf_8 at ss reaches 0.675 ns of output
transition at about 0.27 pF (Liberty), while 300 um of met1 is about 52 fF and 268 ohm
on the platform's wire model, so a segment's repeater drives its wire and loads well
inside the limit. Sign-off then found no pin over the limit but the one that the size
round made (above), so R37 argues for the split round's 0.675 ns and 300 um as they
stand; the three diodes an input were not exercised, since no net reached the round
over the ratio.

Floorplan
---------

The outline is an L: a square die with the northeast notch cut out, 40% of the width and
45% of the height, which holds the analog front end and has no cells, pins, wires or
straps. The core is the L inset by 22 sites and 4 rows. For release 1.0 the side was
chosen so that (synthesized cell area + macro area) filled 45% of the L core: with
0.730 mm2 of cells and 2.561 mm2 of macros, the core is 7.35 mm2 and the die 3020 um
square, with the notch from (1812, 1661) um. That outline is released, so
``FLOORPLAN_SIDE`` holds it at 3020 um and the floorplan check compares the die and the
macros with 1.0's. Release 1.1's netlist (0.699 mm2 of cells, run R30) starts at 44.4%
of the L core against 1.0's 44.8%.

The floorplan follows the data flow. Every detection and tracker read lands in the
whitening, QR and tracker logic, so all nine macros face one logic region with their
read ports, and most writes come from the side where their data enter the block.
u_chan2's write port faces the strip by the notch, so its channel writes run through
the top margin and back down that strip, about 2.3 mm of wire and 1.8 ns at ss, which
the cycle and the tracks there allow (review F10).

* The west column holds the symbol buffer and two channel macros. Their write ports
  face west, onto a 120 um input strip along the die edge that holds ingest and the
  channel port beside their pins. Their read ports face east, onto the logic region.
* The column against the notch holds the background set and the third channel macro,
  and the east column the impulse set. Both face west, onto the logic region, with
  their working port (port 0 of a covariance macro, port 1 of a channel macro).
* The logic region is the rest of the core: the 798 um band between the west column
  and the notch column over the full height, the band under the notch column, and the
  pocket between the notch column and the east column below the notch, with the strip
  above the east column. It has 4.10 mm2 of rows for about 0.8 mm2 of cells with their
  padding, so more than twice the cell area lies in one piece, and placement runs at a
  density of 0.45.

Macros
~~~~~~

The macros are turned into the R90 family (416.54 um wide, 683.1 um tall), which puts
their met4 pins on the vertical edges where they leave sideways onto met3. R270 and
MXR90 face port 1 east and port 0 west; R90 and MYR90 the reverse. Every fourth met4
track from the die's west edge (x = 0.46 + 3.68 n um) is reserved, and 416.54 um is
0.70 um modulo 3.68 um. Each macro's west edge sits 1.49 um past a reserved track,
which keeps the pins on both edges 1.13 um clear of them (design review R11) and puts
the nearest met4 track 0.35 um inside both side edges. The router reaches a pin stub by
a via3 on that track; with it 0.46 or 0.02 um inside an edge, it ran met4 along the
edge instead and left violations at almost every stub of that edge (runs R17, R18).
For the same reason the macros stand 0.15 um above the row grid, which puts the stub
centres (0.19 um modulo the 0.68 um met3 pitch in the macro's view) on met3 tracks, and
the layout stages read a run-time copy of the macro's LEF without the met3 strip that
the kit's view draws 0.62 um inside each pin edge: the kit's GDS has no met3 within
1.36 um of those edges, and the strip kept a via3 out of the stubs (``flow/sram_lef.py``,
run R18).

=========  ======  ==================  ===================  ===============================
Macro      Orient  Lower left (um)     Read port            Other port
=========  ======  ==================  ===================  ===============================
u_sym0     MXR90   130.75, 35.51       port 1, east         port 0 west, ingest writes
u_sym1     R270    130.75, 780.79      port 1, east         port 0 west, ingest writes
u_chan0    MXR90   130.75, 1526.07     port 1, east         port 0 west, channel port
u_chan1    R270    130.75, 2271.35     port 1, east         port 0 west, channel port
u_bgcov0   MXR90   1345.15, 780.79     port 0, west         port 1 east, ingest variances
u_bgcov1   R270    1345.15, 1526.07    port 0, west         port 1 east, unused
u_chan2    MYR90   1345.15, 2271.35    port 1, west         port 0 east, channel port
u_imcov0   MXR90   2552.19, 35.51      port 0, west         port 1 east, unused
u_imcov1   R270    2552.19, 780.79     port 0, west         port 1 east, unused
=========  ======  ==================  ===================  ===============================

The columns stand 40 um from the core's west and east edges (the west column 120.6 um,
past the input strip) and the macros of a column 62.2 um apart, 24.6 um above the
core's bottom edge and 53.9 um below its top. The heights follow from the global
router's grid of 6.9 um tiles: every top edge lies 0.8 to 1.6 um above a grid line,
since a tile that the edge cuts near its middle has no vertical capacity left for the
pins on that edge (five overflows on the top edge of u_bgcov0 in run R11), and the
macro is exactly 99 tiles tall. So placed, the first global route had no overflow
(run R14). Stacked pairs are mirrored, so the
control pins of their read ports (csb1, clk1) meet in the channel between them, and
each chip select of port 0 sits 40 um from the port's corner, on the outer edge of the
pair. The background set's csb0 pins are therefore on the edge of u_bgcov0 that faces
the band below the notch column and in the channel above u_bgcov1, and the impulse
set's in the channel under u_imcov0 and on the top edge of u_imcov1, next to the
pocket.

The channels between stacked macros, the margins between a column and the core edge
and the strip between the notch column and the notch carry the wires of the macros
beside them (0.32 mm2 of rows in all). Soft blockages keep the placer's logic out of
them, and repair can still put the drivers of the macros' address and control pins
there, next to the pins. Their rows stay whole, because the met1 rails are what joins
the grid of the input strip, the logic region and the east edge into one piece (the
met4 straps run north to south only), and because whole rows get their taps. A trial
that cut the rows out of the channels split the grid into islands (run R10).
u_bgcov0's port 1 faces the pocket, whose rows hold its capture flops.

Not every pin of a read port is on its read edge. addr1[7:8] sit on the port 0 edge and
addr1[2:6] and csb1 on the horizontal edge next to the channel, so the read addresses
of the west column also reach into the channels and the input strip. The macro view's
0.04 ns transition limit on address and mask pins is met by no cell that repair would
place there (a clkinv_16 next to the pin reaches it, review F9), so the run-time
copy of the view drops it and the SDC's maximum transition holds those pins.

Every read-data pin drives its capture flop directly, and the limit of 27.56 fF on
those pins allows about 120 um of met3 with one flop input. The placement stage moves
each capture flop next to its pin, in the first free sites beside the macro's halo,
before legalization (``flow/place.tcl``).

Pins
~~~~

The FFT pins are on the west edge opposite the symbol buffer and the channel pins
opposite the two channel macros of the west column, with clk and rst_n in the channel
between them. On the south edge, the LLR and impulse flag pins take 20% to 55% of the
span between the notch column and the impulse set, under the max-log detector: with
them under the middle of the logic band, the max-log registers settled around x = 1797
um, 700 um east of the pins (run R14). The APB pins take the rest of that span, and
the scan pins sit under the impulse set. No pin sits on the notch edges.

Power grid and routing rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One 1.8 V domain. Rails are on met1, and vertical met4 straps 2.6 um wide, 58.88 um
apart (16 reserved pitches), alternate VDD and VSS halfway between reserved tracks. The
straps are the block's VDD and VSS pins, and the chip's met5 crosses them. The SRAM rings
cannot be reached on met3 or met4 (the macro's own obstructions fence them), so each
macro's met4 ring bars are published as VDD and VSS pins too (design review R10). In the
R90 family those bars are horizontal, parallel to the chip's met5, so the integration
notes list the height of every bar (review case S1).

Signals route on met1 to met4. The three manufacturability rules are applied by script
from the installed kit: the reserved met4 tracks are routing obstructions outside the
macros, clock trunks are routed on met3 and met4 ahead of the signals
(``flow/clock_route.tcl``), and every master with five or more signal pins gets one site
of placement padding on each side (193 masters).

Size
----

The first estimate was about 38,000 cells. It was too low for the function: with the
library's full adders the block synthesized to 62,700 cells, which miss 12.5 ns at the
slow corner by far, because a full-adder cell takes about 1.1 ns there. Release 1.0
mapped for that corner with gates and came out at 121,608 synthesized cells (run R28).
Release 1.1 maps the logic by area flow at ss and only the covariance unit, whose error
sums are the longest paths, as 1.0 did (run R30).

================================  ==========  ==========================================
Figure                            Value       Source
================================  ==========  ==========================================
synthesized cells, 1.1            86,835      R30 trial R, 0.699 mm2
placed cells, 1.1                 97,871      R30 trial R, taps apart, 0.875 mm2
synthesized cells, 1.0            121,608     R28, 0.731 mm2
placed cells, 1.0                 132,819     R28 placed database, 0.900 mm2
final cells, 1.0                  145,746     R28, 1.011 mm2 (sign-off's placed cells)
full-adder mapping                82,308      R30 trial C, -3.541 ns placed at ss
================================  ==========  ==========================================

MULTIPLIERS = 12 is kept: it is the smallest pool that holds the 6-cycle rate. The
whitening unit holds half of the standard-cell area and its 12 pool multipliers a
quarter (``runs/r28_by_unit.rst``).

Verification
------------

The testbench ``tb/mersey_nsd_tb.sv`` was written from the interface and the model, by
an engineer who did not write the RTL. It replays the stimulus of each run from
``tests/cases/`` (written by ``model/gen_cases.py`` with the model) and checks every LLR
word, impulse_flag, the counters, STATUS and every APB response. Its twelve runs take
about 10 s in Verilator, and ``tests/cases/README.md`` lists what each covers. The same
runs pass with 13 and 14 pool multipliers (``scripts/bench_multipliers.sh``).

Sign-off's coverage and mutant checks pass: 99.6% of lines and 99.4% of branches, and
28 of 30 mutants caught over all modules and 19 of 20 in control logic. Three mutants
survive, and each was shown by reasoning, and by running the bench on it, to change no
output:

* ``u_impulse.valid_1`` without reset: it loads a buffer-stage valid that the reset
  holds at 0, and the synchronized core reset stays asserted for at least one clock edge
  after rst_n rises, so that edge clears it anyway.
* A flipped bit 10 in the comparison with -32768 of a saturation in nsd_whiten_qr: the
  bound is a multiple of 2^15, so the result depends on bits 19 to 15 only (checked over
  all 2^20 values).
* ``u_apb_bridge.acknowledge`` without reset: while the core reset is asserted the
  request's synchronizer holds request_core at 0, so the mutant's acknowledge loads 0 at
  the first clk edge of the reset, which lasts at least one edge. It falls at most one
  clk period later than the original's, and only when a core reset cuts an access
  short, which the pclk side cannot tell apart from the crossing's own uncertainty of
  one pclk cycle.

The scan chains are checked by a shift through the gate-level netlist of a database
(``make scan-shift NETLIST_DB=...``, which takes the final database by default). The
testbench ``tb/scan_shift_tb.sv`` holds test_mode and scan_en high and both resets
released, as in shift mode, and drives a pseudo-random stream into every scan_in at
once, on clk for chains 0 to 6 and on pclk for chain 7. Each scan_out must return the
first L + 16 bits of its own chain's stream delayed by exactly L shifts, where L is the
chain's length in the stitching record. So every bit is checked after the chain has been
flushed, and a chain that is one flop short or long fails. The shift runs twice in
Verilator from random register values and once in Icarus from unknown ones, where an
unknown at scan_out after the flush fails as well. pclk runs at 70 ns against clk's
50 ns, so a flop on the wrong clock would drop or repeat bits.

The clock gates use the kit's sdlclkp model as it is. In release 1.0's final database
(R28), 8,926 of the 9,896 scan flops are clocked through one of the 30 RTL gates or
their copies, and all of them shift. In 1.1 the free clk flops pass an always-open
sdlclkp as well (Clock tree). The chains of 1.0:

==========  =====  ======  ===========
Chain       Clock  Length  Shift (R28)
==========  =====  ======  ===========
0, 1, 3, 5  clk    1,401   pass
2, 4, 6     clk    1,402   pass
7           pclk   86      pass
==========  =====  ======  ===========

The Verilator build takes about 3 minutes and each shift 4 s. The Icarus run takes about
9 minutes. ``make scan-shift-cases`` writes three broken netlists with
``tests/cases/scan_shift/break_chain.py``. The first swaps the scan inputs at position
700 of chains 2 and 5, so both lengths stay the same and only the streams differ. The
second leaves flop 899 of chain 3 out, and the third leaves the scan input at position
500 of chain 4 undriven. Each fails on exactly those chains, the second in both
simulators, and the third in Icarus with unknowns at scan_out.

Run R07 made the first full sign-off run and the own checks on a routed database:
gate-level simulation of the bench (22 of 22), equivalence, crossings and the scan
shift on the routed netlist pass; the rtl check, every layout, timing and deck check
that the unfinished route touches, and the clock checks fail (run R07's record and
signoff/pending).

RTL freeze
----------

The RTL is frozen at commit 1bf14de. The last changes before it were the reset of
llr_last, which the four-state run found unknown after reset, and the return of the
schedule package to array parameters (the Icarus form cost 7,000 cells). From here on
an RTL change needs a reason from a report, a review finding or a failing test, and
is recorded in ``runs/`` with that reason. The outline stays as sized for run R04.

Changes after the freeze:

- Commit 453faba: each delay line of the whitening unit is a packed register in its
  own generate block (``delay_line[v].taps``), and each scale stage's shift register
  is its own ``shifted_q``. Reason: sign-off's rtl check on the clock-tree database of
  run R07 could not pair 462 of 9,295 registers, because the unpacked ``held`` array
  became a memory that synthesis and the check's RTL reading flattened into different
  words. The function is unchanged (bench, coverage and mutants as before); the check
  then paired all but 36 registers (run R07's record).
- Commit aeb25ed stores no register bit that is constant. The reciprocal
  root holds its pair index instead of the exponent 15 - pair (whose bits 4 and 3 are
  always 0 and 1 for a 16-bit value), each delay line of the whitening unit stores only
  the bits of its value that can change (the H samples' two low bits, the mantissas'
  two top bits, the shifts' top bits, and the L21 shift's bit 3, which is always set),
  and each pool multiplier holds its half products only as wide as the sum uses.
  Reason: sign-off's rtl check left 36 registers unpaired behind 6 that synthesis made
  constant (run R07's record). The check then paired every register and passed (run
  R10). The bench, coverage (99.64% of lines, 98.99% of branches) and mutants (28 of
  30, 19 of 20 in control) are as before; the surviving mutant of the exponent register
  is gone and the one of the APB acknowledge took its place in the draw (Verification).
  121,617 synthesized cells, 170 fewer.
