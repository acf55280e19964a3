Design review
=============

The plan was reviewed against the requirements before design work started, by
reviewers who had no part in it. They worked concrete cases through it and reported
only faults they could show. A second reading of the plan added cases S1 to S3. The
floorplan was redesigned for the second milestone, and a fresh reading of it, given
only the requirements and the new floorplan section, added cases F1 to F7. Its
worked cases that held: the decision-to-csb0 path fits the cycle from anywhere in the
logic region (3.98 ns of logic and at most 5.1 mm of buffered met3 at 0.48 ns/mm, 4.6 ns
of slack at the worst place, estimated from Liberty tables); every read port in use
faces rows, and 27.56 fF leaves 120 um of met3 to one flop input, with the 32 pins at
least 11.56 um apart; the pin sides; the west and east edges of every column 1.38 and
1.60 um from a reserved track's centre line. A third reading, of the revised floorplan
section (macros off the row grid and 1.49 um past a reserved track, LLR pins moved),
added F8 to F10. Its cases that held: the decision path (3.09 ns of logic, 0.77 ns/mm
of buffered met3, 3.95 ns of slack even from the core's far corner); the capture strips
as before; the pin sides, with port budgets of 5.2 to 7.1 ns; on every side edge the
nearest met4 track 0.35 um inside, stub centres on met3 tracks and pins 1.13 um clear of
the reserved tracks. It did not read the kit's GDS. The planned clock tree then had a fresh
reading of its own, given the requirements and the clocking sections, which added
cases C1 to C7. Its cases that held: a balance at ss holds at tt and ff (0.081, 0.042
and 0.034 ns between modelled branches, the cells' ff to ss ratios 0.30 to 0.46), the
enable nets of the gate copies leave 8.6 ns at ss once buffered, hold at the SRAM write
data and at the capture flops, pclk and its crossings. Work on release 1.1 added rows
V1 to V5, for faults in 1.0's flow and hand-off that a smaller netlist would expose. The
clock plan for 1.1 brought its own cases K1 to K10, and a fresh reading of that plan,
timed on Liberty chains of region driver, gate and leaf with propagated edges, added
K11 to K13. Each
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
   * - F1
     - 69 of the 135 address pins in use lie in channels and margins, 68 to 416 um from
       the nearest placeable row of the first draft (which had no rows in channels).
       Even a clkinv_16 at that row gives 0.044 to 0.117 ns of slew at ss, against the
       macro view's 0.04 ns limit; no buffer meets 0.04 ns at ss even unloaded.
     - high
     - The channels keep their rows under soft blockages, so repair can put the
       drivers next to the pins. The 0.04 ns limit itself is met by no cell: the
       run-time copy of the view drops it and the SDC's maximum transition holds the
       address and mask pins ([[timing.macro_pin]] in the sign-off configuration).
     - Sign-off's electrical check on the routed database; the flow's slew repair at
       placement (run R10).
   * - F2
     - In the R90 family the SRAM rings can be reached only from met5, whose straps run
       parallel to the horizontal ring bars, so a regular met5 pitch can leave a macro
       without supply.
     - high
     - None in the block: the same as R10 and S1. R0 would put at least 12 met4 exits on
       reserved tracks (R11). Every ring bar is a block pin and the integration notes
       list each bar's y range for the chip's met5.
     - doc/integration.rst (bar table); the 'tool:' rows of grid, macros and lvs.
   * - F3
     - u_chan2's write port (din0, wmask0, addr0[0:1]) faces the 40 um strip beside the
       notch and its addr0[2:8], csb0 and web0 the top margin, at least 1.6 mm from the
       channel port, and the first draft had no rows there for a driver.
     - medium
     - The strip and the margin keep their rows under soft blockages, so the drivers of
       those pins sit beside them. The write has a whole cycle, and buf_16 gives din0
       0.22 to 0.34 ns of slew over that run. After routing, the din0 nets of u_chan2
       and u_bgcov1 ran about 1,000 um round the middle column, and 11 of their pins
       were over 0.75 ns at ss in run R25; the split ECO round puts repeaters along
       those routes (plan, Clock tree).
     - Slack and electrical at global routing and sign-off; sign-off's electrical check
       on runs R29 and R28 (no pin over).
   * - F4
     - The read ports are not on one edge: addr1[7:8] sit on the port 0 edge, addr1[2:6]
       320 to 349 um along the channel edge and csb1 20.6 um from the read corner, so
       the west column's read addresses must reach the input strip.
     - medium
     - The plan says so (Macros), and the channels keep rows for the drivers.
     - As F1.
   * - F5
     - 39 of 126 met3 control pins on the horizontal macro edges lie within 0.6 um of a
       reserved met4 track, so a via3 up to met4 there would put metal on the track.
     - medium
     - Already in the floorplan: every reserved track outside the macros is a met4
       routing obstruction from the floorplan stage on, so those pins leave on met3 or
       met2.
     - The manufacturability report on the routed database (reserved tracks).
   * - F6
     - The strip above the east column (0.071 mm2) was in neither list, and u_imcov1's
       csb0, clk0, web0 and addr0[2:8] face it.
     - low
     - It keeps its rows as part of the logic region (plan, Floorplan).
     - scripts/check_floorplan on the placed database.
   * - F7
     - Figures of the first draft did not follow from its table: 62.18 um channels, not
       60; a 38.5 um top margin, not 40; a 120.52 um input strip, not 118.
     - low
     - Corrected in the plan.
     - -- (a correction of the text; no test reads it)
   * - F8
     - On the horizontal edges, the turn leaves met3 pins whose only met4 track is a
       reserved one: csb1 and addr0[5] of every macro (for u_bgcov0, csb1 spans x
       1740.91 to 1741.29 um and the reserved track is at 1741.10 um). csb1 and
       addr1[4] have no met2 track through them either. Any column offset puts some of
       these pins on a reserved track.
     - medium
     - The reserved tracks are met4 obstructions outside the macros, so the router must
       reach these pins on met2 or met3. The routed databases of runs R25, R29 and R28
       reach them so: the detailed router ends with no violation and the
       manufacturability report finds no signal metal on a reserved track.
     - Detailed routing and ``make manufacturability`` on run R28 (0 violations,
       0 exceptions).
   * - F9
     - The claim that no cell meets the macro view's 0.04 ns transition limit on its
       address and mask pins is too strong: a clkinv_16 next to the pin reaches about
       43 ps (10% to 90%) at ss.
     - low
     - The limit is met by no cell that repair would place for 198 pins; the plan says
       so, and the pins stay under the SDC's transition limit as listed for sign-off.
     - Sign-off's electrical check, which holds the 198 listed macro pins to the SDC's
       limits (run R28).
   * - F10
     - u_chan2's write port faces the strip by the notch, so its channel writes come
       through the 53.9 um top margin and back down that strip (about 2.3 mm of wire,
       1.8 ns at ss), not from the side where the data enter.
     - low
     - The plan says so; the wire fits the cycle and the tracks of the margin and strip.
     - The global-route overflow report of the top margin and the notch strip.
   * - C1
     - Clock slew is read at register and macro pins at tt, while the requirement asks
       for every clock tree pin at every corner, built to the limit at ss. A model of a
       branch point driving four 600 um branches gives 0.81 ns at ss; a gate copy on 8
       flops over 110 um 0.226 ns at ss.
     - high
     - ``make clock-slew`` already reads every clock tree pin (buffers, gates, delay
       cells, clock pins) at all three corners in both modes against the SDC's 0.75 ns,
       and ``make signoff`` fails on any pin over. On the planned tree it read 0.502 ns
       at worst at ss (run R15), so the modelled branch load is not what was built.
     - ``make clock-slew`` on the routed database.
   * - C2
     - The SRAM's 10% derate is a cell derate, which OpenSTA does not apply to the
       arrival at the macro's clock pin; if the taps were balanced on a derated arrival,
       the macros would arrive 0.31 ns early in sign-off's timing at ss.
     - medium
     - Closed: the tree is balanced on the arrivals that ``make clock-skew`` reads. On
       the routed database of run R23, sign-off's clocks check passes, and its slack
       check, which times the macro paths with the derate, passes setup (+0.074 ns) and
       hold (+0.058 ns) in both modes at all three corners.
     - Sign-off's clocks and slack checks, run R23.
   * - C3
     - Seven SRAM clock pins face areas that the first floorplan draft left without
       rows (the channels and the margins), where no tap could stand.
     - medium
     - The channels keep their rows under soft blockages, and the taps of run R15 were
       placed there. Unused ports (port 1 of the impulse set and of u_bgcov1) still get
       a clock.
     - ``make clock-slew`` at those pins.
   * - C4
     - Port budgets count from the tree's mean arrival, so the chip must clock the
       block's neighbours 6.8 ns after the clock pin at ss (3.9 ns at tt, 2.7 ns at
       ff); counted from the pin, the LLR output would miss 5.6 ns by 0.8 to 1.1 ns.
     - medium
     - The integration notes state the insertion delay per corner; the hand-off Liberty
       is to carry it.
     - doc/integration.rst; the hand-off views.
   * - C5
     - A net that drives gate copies and the delay cells ahead of light copies counts
       as a leaf net, although it lies between the root and a buffer before the leaves,
       so it may route off met3 and met4.
     - medium
     - Closed: a trunk net is any clock net that drives a clock buffer, inverter or
       delay cell, and the tree is built so that none of them drives registers, gates
       or macros too. The tree builder's dummy loads are off, and a light copy's delay
       cell hangs from the net ahead of its leaf buffer (``flow/cts.tcl`` stops on a
       mixed net, and did so on the R19 tree with its 157). The trunk stage holds all
       759 trunks of run R22, which fixes only buffers and delay cells, and the
       manufacturability report finds no trunk shape off met3 and met4 outside the via
       stacks on its routed database.
     - The manufacturability report on the routed database (run R22).
   * - C6
     - Shift-mode hold between flops whose clock paths split near the root carries
       about 0.26 ns of OCV at ff, more than a scan flop's clock-to-Q.
     - low
     - The flow's SDC leaves scan_en free, so hold repair covers the shift paths, and
       sign-off times hold in shift mode.
     - Sign-off's slack check, shift mode.
   * - C7
     - The clock root's position in the plan, (12, 1511) um, predates the macros'
       move down by 16.32 um.
     - low
     - The pin and the root are placed by query from the macro positions; the plan's
       figure is approximate.
     - scripts/check_floorplan (pin sides).
   * - K1
     - The 1.1 trunk has no pads and no ladder taps. Where the notch and the macros bend
       a branch, or the trunk stage's route takes a detour, an equal-depth trunk can still
       come out unbalanced (1.0's trunk spread 2.53 ns at ss without its pads).
     - high
     - Every path from the root has the same number of clkbuf_16, each branch point
       stands at the middle of its branches, and a branch that comes out early gets wire,
       never a cell: on the placement estimate in the tree stage, and again on the
       extracted trunks in the trunk stage, which routes those trunks again.
     - The trunk stage's spread at the leaf inputs on both extractions, which stops the
       stage over 0.28 ns at ss; ``make clock-leaf-spread``; ``make clock-skew`` (run
       R31).
   * - K2
     - Loads below the trunk differ: gate nets of 7 to 45 fF, leaf and region nets of 2 to
       100 fF. At ss an sdlclkp_4 slows by 3.4 ps per fF and a clkbuf_16 by 1.2 ps, so
       the spread alone could reach 0.25 ns.
     - high
     - Load classes: each driver's cell is picked by its net, and a net between classes
       gets wire up to the next. Groups of fewer than 8 sinks join their enable's group
       in the nearest region.
     - The tree stage's class table; ``make clock-skew`` (run R31).
   * - K3
     - Leaves of up to 100 fF could break the 150 ps at the register clock pins at tt.
     - medium
     - A leaf net holds at most 100 fF, a gate net 45 fF and a region net 100 fF.
     - ``make clock-slew`` at every clock pin (run R31); the worst register clock pin at
       tt from ``scripts/clock_network.tcl``.
   * - K4
     - A region driver's net drives only gates, so a trunk rule that counts only clock
       buffers below a net would take it for a leaf net, free to route on met1 and met2
       (case C5 again).
     - high
     - A trunk net is any clock net with a clock buffer, inverter or delay cell below it,
       through gates too. The tree, the trunk stage and the manufacturability report
       share that one definition (``flow/clock_nets.tcl``), and only leaf nets stay
       regular.
     - ``make manufacturability``; ``make manufacturability-cases``, whose region net
       with a met2 wire must be listed.
   * - K5
     - The always-open gates of the free registers and SRAM clock pins are cells that the
       synthesized netlist lacks, so sign-off's structure or equivalence check could
       reject them. A delay-matched buffer in their place is 34 to 37 ps late at tt and ff.
     - medium
     - Always-open sdlclkp cells (GATE tied high, SCE on the scan enable of the nearest
       RTL gate), kept because sign-off's structure and equiv checks pass on the tree.
     - Sign-off's lock, design, structure and equiv on the tree database of run R31
       (all pass); gatesim and ``make four-state`` on a 1.1 netlist are still to run.
   * - K6
     - The gate now sits above its leaf buffer, so its clock arrives before its
       registers' and every enable loses that much setup at the gate (about 0.55 ns at ss
       with the light gates' slower edge).
     - medium
     - 1.0's worst GATE setup slack is +2.035 ns at ss, which leaves about +1.2 ns.
       Repair after the tree covers the GATE pins as before.
     - The GATE slack columns of ``scripts/clock_network.tcl``; sign-off's slack check.
   * - K7
     - The insertion delay changes, so the port budgets counted from the tree's mean
       arrival (C4), the latencies in the integration notes and the hand-off Liberty all
       change.
     - medium
     - The SDC is read again after the tree, as before. The integration notes take the
       1.1 insertion per corner once a 1.1 database is signed off.
     - ``make handoff`` and ``handoff-cases``; sign-off's clock arrival figures.
   * - K8
     - Timing closed on 1.0's skew pattern. A new pattern can open setup or hold paths that
       1.0's tree hid.
     - medium
     - The flow repairs after the tree and after global routing, as before.
     - The setup and hold rows of the runs table against R28's (run R31); sign-off's slack
       check in both modes.
   * - K9
     - Balanced by wire rather than by cells, the 1.1 skew depends more on the wire corner,
       and 1.0's own check read only the nominal extraction.
     - medium
     - The skew target holds on both extractions.
     - ``make clock-skew`` with ``CHECK_SPEF`` from ``flow/extract.tcl`` at the kit's max
       rules beside the nominal run; the trunk stage's spread on both extractions.
   * - K10
     - The 19.7 mW of the plan is a model on 1.0's placement, trunk and wire.
     - low
     - Stated as an estimate with its range (at most about 22.5 mW).
     - ``make clock-power`` on the 1.1 and R28 databases with the same method (run R31);
       sign-off's power check.
   * - K11
     - The classes were matched one level at a time at a 0.1 ns input edge. In the tree
       the gate's edge sets the leaf's delay, and over the ends of the class windows the
       path from a region driver's input to its leaf's output spreads 123 ps at ss,
       105 ps at tt and 82 ps at ff, against 120, 90 and 70 ps in the budget.
     - low
     - The classes are read on the timer for region driver, gate and leaf together, with
       propagated edges, and the budget gives these three levels one line per corner.
     - The tree stage's class table at ss; ``scripts/clock_network.tcl`` at tt and ff;
       ``make clock-skew`` (run R31).
   * - K12
     - Most gates fall in the light classes, where an sdlclkp_1 with its leaf slows by
       16.5 ps per fF at ss, and the routed gate nets differ from the estimate by -1.7 to
       +2.0 fF. The gate level could then spread 122 ps, and the trunk stage's check read
       only the region drivers' inputs.
     - medium
     - sdlclkp_1 is dropped, so the lightest gate net is padded to sdlclkp_2's 28 fF. The
       trunk stage reads the spread at the leaf buffers' inputs on its own routed trunks
       at ss on both extractions, and gives early trunk, region and gate nets met3 or met4
       wire, as it does for a short trunk branch.
     - The trunk stage's report at the leaf inputs, which stops the stage over 0.28 ns;
       ``make clock-leaf-spread`` and ``clock-leaf-spread-cases``, where a region driver
       made a clkbuf_1 must fail.
   * - K13
     - The new trunk definition adds the region and gate nets, with their wire to class,
       to what is held on met3 and met4 (about 9.4 pF in the model, beside 1.0's 9.1 pF
       of trunk), on the layers where the reserved tracks and straps already compete,
       worst at the L's inner corner.
     - low
     - The trunk stage routes region and gate nets with their wire among the trunks, and
       its global route reports the trunks' own overflow with the gcells near the inner
       corner listed, before the signals are routed.
     - The trunk stage's overflow line (run R31); ``make manufacturability``.
   * - V1
     - The floorplan sized the die from the synthesized area at 45%, so a netlist 0.6%
       smaller than 1.0's gave a 3010 um die and moved the notch, the macro columns and
       the south pins; below 659,898 um2 of cells it stopped.
     - high
     - The side is fixed at 1.0's 3020 um in ``flow/flow.mk`` and the floorplan stops
       when it is not set. The floorplan check compares the die polygon and the nine
       macros' origins and orientations with 1.0's (``scripts/reference/floorplan_1.0.tsv``).
     - ``scripts/check_floorplan.tcl`` in CI; ``make flow-check-cases`` fails a macro
       moved 6.9 um (``tests/cases/moved_macro.tcl``).
   * - V2
     - A mapping kept behind a switch leaves two flows to maintain and lets a rebuild of
       1.1 come out as 1.0.
     - medium
     - The mapping chosen by the trials becomes the flow's only one, in the commit that
       ends them; 1.0 is rebuilt from its own commits.
     - The trial record of the mapping and the README's rebuild section.
   * - V3
     - 1.0 went from -0.020 ns of setup at placement to -0.373 ns after routing (R19), and
       its three ECO rounds gained only 0.084 ns net. A smaller netlist that is worse at
       placement would not close.
     - high
     - A mapping goes on only with placed setup at ss of -0.05 ns or better and hold at
       ff of +0.05 ns or better; the best two are compared after global-route repair with
       1.0's -0.126 ns (R19) and -0.102 ns (R24).
     - The trial table of the mapping runs (``runs/runs.rst``).
   * - V4
     - The recovery had no bound on the final layout, only the synthesized count.
     - high
     - Goals in ``signoff/mersey_nsd.toml``: at most 102,000 placed cells, 890,000 um2
       of cell area and 76.5 mW in standard cells (power less macro power); the logic
       cells are recorded.
     - Sign-off's goals check on the final layout.
   * - V5
     - Nothing compared a new release's geometry with 1.0's, so a moved pin or an
       obstruction over a reserved track would reach the chip unseen.
     - medium
     - ``make handoff-compare`` (in ``handoff-check``) compares the LEF abstract and pin
       order with ``scripts/reference/handoff_1.0.tsv``, written from run R28's
       database: outline, pins, straps and ring bars, obstructions and reserved tracks.
     - ``make handoff-compare``; ``make handoff-compare-cases`` fails twelve bad copies,
       a pin moved by 0.68 um among them.
