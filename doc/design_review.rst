Design review
=============

The plan was reviewed against the requirements before design work started, by
reviewers who had no part in it. They worked concrete cases through it and reported
only faults they could show. A second reading of the plan added cases S1 to S3. Each
row gives the failing case, its severity, the fix now in the plan and the test or run
that covers it. Bench runs are named as in ``design.json`` (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The impulse path needs 7 cycles from carrier 511 to the decision. Waiting for a
       fixed phase of a free-running 6-cycle slot pushes the first covariance read to
       cycle 12 for about half of the symbols, since the slot phase moves 1.6 cycles a
       symbol.
     - high
     - The slot counter starts on the decision. The cycle budget is listed in the plan
       (Pipeline timing).
     - RTL assertion in nsd_sequencer on every symbol of every run; test=workload
       prints the decision latency of each symbol over at least six symbols.
   * - R2
     - A channel word for carrier k written between its detection read and the
       tracker's re-read makes the residual use a different H than the decision.
       A per-address chan_ready cannot meet 6.3 + 6.3 + 0.38 ns.
     - medium
     - One-entry holding register, chan_ready from a flip-flop, and the word waits
       while its carrier is in flight.
     - test=channel rewrites all 512 words during detection and checks each carrier
       against the old or the new channel, with the matching covariance update.
   * - R3
     - The covariance macros' port 0, which carries all detection and tracker traffic
       and the one-cycle decision-to-csb0 path, faced away from the logic, 416 to 683
       um behind the macro, past a 27.6 fF read-data limit.
     - medium
     - Each macro faces its working port to the core (port 0 for the covariance
       sets, port 1 for the symbol buffer and channel); the strip in front of every
       dout edge stays open.
     - scripts/check_floorplan on every placed database (orientation and facing);
       the electrical check of the placed and routed database.
   * - R4
     - A clock gate on the impulse detector enabled by fft_valid stopped its own
       pipeline, so carrier 511's decision waited for the next symbol.
     - medium
     - Every gate's enable covers each stage that still holds a carrier.
     - test=spacing (single carriers, spacings of 6, 6.4 and 40 cycles, a lone last
       carrier); mutants on the gate enables.
   * - R5
     - An 8-entry output FIFO with credits for every carrier in flight issues 8
       carriers per pipeline latency, and every symbol overruns.
     - medium
     - FIFO depth of at least ceil(L/6) + 1, derived in the plan.
     - test=workload prints FIGURE carrier_cycles, held to the goal of 6.0.
   * - R6
     - A long llr_ready stall, an FFT burst or a stray first index lets ingest
       overwrite y[k] or read a stale variance before the tracker is done with
       carrier k.
     - high
     - Ingest takes carrier k of the next symbol only after carrier k's update, else
       drops the symbol and counts an overrun; out-of-order carriers are never
       written; the plan states the longest lossless stall.
     - test=stall (just under and just over that stall), test=burst (burst, stray
       index, out-of-order carrier).
   * - R7
     - The sweep ran before any APB write could land, so a programmed COV_INIT was
       never used, and a carrier in the first cycle after reset read a covariance word
       in the cycle the sweep wrote it.
     - medium
     - A sweep also on an idle-only CTRL bit, COV_INIT latched at its start, busy in
       STATUS, and ingest starting at the first carrier 0 after it.
     - test=init; the four-state Icarus run after reset.
   * - R8
     - Rewriting the mask and settings takes 3.2 to 4 us while detection is busy, so a
       symbol could be split between two masks or settings.
     - medium
     - Shadow copies loaded at a symbol start after CTRL.APPLY.
     - test=settings.
   * - R9
     - presetn between the core's synchronized request and its write cleared the held
       address and data, and the core wrote 0 to address 0; rst_n during a read's
       acknowledge returned data from a register being cleared.
     - medium
     - Held address, write data and read data have no reset; the outcome of each
       interleaving is specified in the interface.
     - test=apb_reset, test=reset_cross, test=core_reset.
   * - R10
     - The SRAM supply rings cannot be reached on met3 or met4 (the macro's own
       obstructions fence them), so all nine macros would float.
     - high
     - Each macro's met4 ring bars are also VDD and VSS pins of the block, joined by
       the chip's met5.
     - sign-off's macro and grid checks on the first floorplan database (run R02);
       sign-off's LVS on the first routed database (run R07), which finds VDD and VSS
       each in 10 pieces: the block's grid and the nine rings, which only the chip's
       met5 joins (a 'tool:' row in signoff/pending).
   * - R11
     - In R0 the 107 met4 pins on the macro's long edges put at least 12 exits on
       reserved met4 tracks at every x offset.
     - high
     - R90-family orientations only, with each macro's x chosen so both vertical edges
       clear the reserved tracks.
     - scripts/check_floorplan (orientation and x residue); the manufacturability
       report on the routed database of run R07, which finds no supply shape on any of
       the 821 reserved tracks and no met4 wire of the 142,004 nets within 0.45 um of
       their centre lines.
   * - S1
     - Turned macros have their met4 ring bars horizontal, parallel to the chip's met5
       straps, so a regular met5 strap pitch can miss a bar entirely, and the block's
       IR analysis, fed at the bars, would sign off a macro that has no supply in the
       chip.
     - high
     - The integration notes list the y range of every ring bar, and the chip places a
       met5 strap of the matching net over each. Macros side by side share bar
       heights, so one strap serves a row.
     - doc/integration.rst (bar table generated from the placed database).
   * - S2
     - Detection loaded its settings from the registers when it started, about 41 us
       after ingest loaded the impulse settings, so writes in between (without a new
       apply) split a symbol between two sets.
     - medium
     - Ingest copies every applied setting when the symbol starts, and detection copies
       only from that copy, never from the registers.
     - test=settings writes a full second set after apply and before detection starts.
   * - S3
     - A core reset loses a channel word waiting in the holding register, and its
       asynchronous assertion can spoil the word being written, so after a reset the
       estimator and the block disagree about the channel memory.
     - medium
     - The interface states that the whole channel memory is undefined after a core
       reset, and that the estimator rewrites every active carrier before the first
       symbol that needs it.
     - test=core_reset rewrites the channel after the reset and checks the next
       symbols.
