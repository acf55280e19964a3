# Mersey-NSD

Mersey-NSD is the impulsive-noise suppressor and 2x2 MIMO detector of a powerline
smart-grid modem. It sits between the receiver's FFT and the deinterleaver, decides for
every OFDM symbol whether impulsive noise hit it, whitens each of its 512 carriers with
the noise covariance of that state, factors the whitened 2x2 channel and sends four
6-bit max-log LLRs per active carrier. The block `mersey_nsd` is one flat level on
sky130hd at 80 MHz, with nine sky130_sram_2kbyte_1rw1r_32x512_8 macros, on an L-shaped
outline that leaves its northeast corner to the analog front end.

![Routed mersey_nsd, run R43: met1 to met4 of the final GDS](runs/r43_routed_small.png)

Release 1.1.1 repairs two design bugs of release 1.1 and holds the block's IR drop to
its share of the rail limit. It is built and checked by run R43: `make signoff` at
commit c32f23a in the clean clone of run R42, which had built the layout from an empty
build folder and an empty home folder, with make keeping R42's databases up to the
size round and running the new split round, the final stage, GDS, `signoff run
--record` and the project's own checks, with `make handoff` after it
(`runs/r43_release_1_1_1.rst`). Sign-off's verdict is **SIGNOFF OPEN**, with 24
checks passed, as for release 1.1. The block is not signed off in sign-off's sense:
only SIGNOFF PASS is. The open rows are the 'tool:' rows of the SRAM supplies, which
fail because the rings join the grid only through the chip's met5, and the two goals
of release 1.1 that it misses (cells and cell area), each in `signoff/pending` with its
figure, cause and attempts. Setup and hold, slew, capacitance and fanout, antennas,
routing, DRC, LVS shorts, the clocks, the gate-level bench, equivalence and rtl pass,
and so do the project's own checks and the hand-off read-back. Releases 1.1 (run R39,
commit dda41b1) and 1.0 (run R28, commit a666273) are described below and are rebuilt
from their own commits.

Run R44 repeats release 1.1.1 from a clean checkout: `make signoff` in a clean clone of commit
c159663 (1.1.1's flow and bench, with the release's docs) with an empty build folder
and an empty home folder. It built R43's databases, DEF and netlist byte for byte and
the same GDS and SPEF apart from their dates, and sign-off gave the same verdict,
SIGNOFF OPEN with 24 passed, and the same figures; every own check passed with R43's
figures, and `make handoff` after it passed with R43's insertion delays.

## Targets and results

| Target | Specification | Release 1.1.1 (run R43, commit c32f23a) | Release 1.1 (run R39, commit dda41b1) | Release 1.0 (run R28, commit f2fd43f) |
| --- | --- | --- | --- | --- |
| Core clock | 12.5 ns at ss_100C_1v60, 0.38 ns setup uncertainty | sign-off: setup +0.089 ns, every endpoint in both modes at all three corners | +0.053 ns | +0.064 ns |
| Hold | 50 ps uncertainty | sign-off: +0.065 ns, every endpoint in both modes at all three corners | +0.054 ns | +0.057 ns |
| Throughput | one carrier every 6 cycles | bench_carrier_cycles 6 (sign-off's bench) | 6 | 6 |
| Last carrier to first covariance read | at most 9 cycles | 8 cycles in all six slot phases (`make latency`) | 8 cycles | 8 cycles |
| Cells | about 38,000 (planned 120,000 after synthesis) | 87,043 synthesized, 83,152 logic cells; 108,333 placed (goal 102,000: missed); sign-off's size check passes | 86,835, 82,972; 108,479 placed | 121,608, 117,907; 145,746 placed |
| Cell area | -- | 946,966 um2 in the final layout (goal 890,000: missed) | 950,245 um2 | 1,011,093 um2 |
| Starting and final utilization | the released outline (3020 um, the floorplan check) | 44.4% of the 7.35 mm2 L core from the synthesized area; 47.7% final (cells and macros) (`make utilization`) | 44.4%, 47.8% | 44.8%, 48.6% |
| Core clock skew | 0.6 ns | sign-off's clocks check passes; own check over 9,820 register and 18 macro clock pins: 0.346 ns at ss, 0.214 ns at tt, 0.149 ns at ff on the flow's nominal extraction; 0.367, 0.223 and 0.153 ns on the kit's maximum extraction (the hand-off SPEF) | 0.441, 0.268, 0.193 ns nominal; 0.596, 0.365, 0.255 ns maximum | 0.580, 0.359, 0.259 ns (nominal only) |
| Clock slew | the SDC's 0.75 ns | sign-off's clocks check passes; 0.473 ns worst at ss over 13,726 clock network pins (`make clock-slew`) | 0.405 ns | 0.603 ns |
| Signal slew, capacitance, fanout | Liberty and SDC limits | no pin over any limit at any corner (sign-off's electrical, 19 of 19) | none over | none over |
| Global routing overflow | none before detailed routing | none at the first route; one gcell over by 1 in the third repair round's incremental route, which its detailed routing cleared | the same | none |
| Detailed routing | no violation | sign-off's routing check and the DRC deck pass; LVS finds no short | pass | pass |
| Antennas | no net over the kit's ratios | no net over | none over | none over |
| Static IR drop | 3% per rail, of which the block's share is 1% | own analysis against 1%, chip's met5 at the platform's pitch, SRAMs fed by the chip: 0.016% on VDD, 0.038% on VSS; sign-off's check is a 'tool:' row | 0.027%, 0.038% | 0.027%, 0.032% |
| Power | -- | 187.5 mW on the workload: 111.9 mW the macros' (macro_power_mw), 75.59 mW the standard cells' (goal 76.5: met), 18.86 mW the clock network's (clock_power_mw) | 188.5 mW: 111.9, 76.53, 19.67 mW | 202.0 mW: 111.9, 90.0, 32.6 mW |
| Manufacturability rules | zero exceptions on the routed database | 0 exceptions: 501 clock trunks on met3 and met4 outside their via stacks, padding of 15,839 cells, 821 reserved met4 tracks (`make manufacturability`) | 0 exceptions: 530 trunks, 15,876 cells, 821 tracks | 0 exceptions: 759 trunks, 15,407 cells, 821 tracks |
| Scan chains | eight, shift through every chain | all eight (1402, six of 1403, and 86 flops) pass in Verilator and Icarus on the routed netlist (`make scan-shift`) | pass (1401 and 1402, 86) | pass (1401 and 1402, 86) |
| Four-state reset | no control output unknown | passes on the synthesized netlist, 739 clk edges after the release (`make four-state`) | pass | pass |
| Core reset into pclk | one synchronizer for a signal of another reset or clock domain | the core reset reaches pclk only at u_core_alive's first stage (`make reset-crossing`) | not checked (fails on 1.1's netlist) | not checked |
| Bench coverage | 90% lines and branches | 99.64% lines, 99.35% branches (sign-off's coverage) | 99.64%, 98.99% | 99.64%, 98.99% |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 in control (sign-off's mutants); the survivors argued in doc/plan.rst | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 |
| Gate-level simulation, equivalence | bench on both netlists; final equal to synthesized | gatesim 24 of 24; equiv 6 of 6 | 22 of 22; 6 of 6 | 22 of 22; 6 of 6 |

## Open items

These are the rows of `signoff/pending`, with the reason that each is open.

| Sign-off item | Figure (run R43) | Reason |
| --- | --- | --- |
| grid connected/VDD, VSS | 45 pins and shapes cut off per net | tool: the SRAM rings are reached only from the chip's met5 and are published as block pins, and the check judges the block alone; `scripts/ring_bars.py` lists the 36 bars for the chip (`doc/ring_bars.rst`) |
| macros supply | 18 faults, one per ring and net | tool: as grid, each ring reaches the grid only through the chip's met5 |
| ir drop | no figure: VDD and VSS are in 10 pieces | tool: the drop is computed only on a supply in one piece; `make ir-drop` stands in (0.016% and 0.038% against the block's 1% of the rail's 3%) |
| lvs opens | VDD and VSS each in 10 pieces | tool: as grid, until the chip's met5 joins the rings |
| goals placed_cells | 108,333 against 102,000 | goal of release 1.1 missed after three attempts (runs R30, R34) |
| goals cell_area_um2 | 946,966 um2 against 890,000 | goal of release 1.1 missed after three attempts (runs R30, R34) |

The 'tool:' rows were tried again with signoff 1.6d, as a notice asked, in runs R37,
R39, R42 and R43: each fails as before, on the same pieces of VDD and VSS, only because
the rings reach the grid through the chip's met5. Release 1.1.1 meets the standard-cell
power goal (75.59 mW against 76.5), so its row is gone.

The project's own checks that stand in for or add to sign-off, on run R43: `make
clock-skew` passes on the nominal and the maximum extraction; `make clock-slew`
passes; `make manufacturability` passes with 0 exceptions; `make ir-drop` passes at
the block's 1%; `make reset-crossing` passes.

Weak points of release 1.1.1, listed:

- R43 itself is not a run from an empty build folder. It is R42's clean build taken on
  from the size round by the commit that adds the last split round
  (`runs/r43_release_1_1_1.rst`). Runs R43c (`make gds spef` at c8c95f6) and R44
  (`make signoff` at c159663), each from an empty build folder, built the same
  databases and GDS, and R44's sign-off and own checks gave R43's verdict and figures.
- The last split round repairs no timing, and its routing can move setup. In R43 it
  touched 8 nets and setup stayed at +0.089 ns, but no round after it would mend a
  miss.
- The size round can stop OpenROAD: in trial R38d its first sizing move crashed
  (`grt::GlobalRouter::addDirtyNet`) after a `repair_design` that changed nothing, with
  15 endpoints to repair. In R39 and R42 that round had no setup violation to repair.
  It is not mended.
- The split round's 0.675 ns, 300 um and three diodes an input are still R25's.
- The scan-capture phase of the core_reset run checks that the core enters reset at
  once with rst_n in scan test, only through chan_ready (llr_valid and impulse_flag are
  already low there), and does not check the immediate release. The APB side's bypass
  (u_apb_reset) is never exercised by the bench, and no APB access is made while
  test_mode is high, since the interface does not say what one returns.
- The bench's case generator keeps a sweep's end when a reset cuts it (avoided by
  spacing the resets); the presetn-release cycle counts and an rst_n fall at a pclk
  edge are not checked exactly; masked_start fills FFT_DEPTH 16384.
- Sign-off's crossings check does not judge reset-domain crossings, so the
  synchronizer of the core-reset status is held by `make reset-crossing` alone.
- `signoff run --release` was not run, since its bars allow nothing open.

## Hand-off views

`make handoff` writes the views that chip integration receives into `build/handoff/`,
from the routed database, and reads each one back: the GDS, the LEF abstract with its L
outline, pins, supply ports and obstructions, Liberty models at ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95, the netlist with and without supply pins, one SPEF per
extraction corner, one stand-alone SDC per mode, the pin order and the manufacturability
report. `doc/integration.rst` explains how to read them. On run R43 every read-back
check passes, and `make handoff-compare` finds the LEF abstract and pin order equal to
release 1.0's. The clock insertion delays change from 1.1's (`doc/integration.rst`),
so the chip must time the block again with 1.1.1's views.

## Release 1.1.1

Release 1.1.1 is the design and flow of commit c32f23a, built and checked by run R43
(above), with sign-off's verdict SIGNOFF OPEN. It drops into the chip in place of 1.1
and 1.0 as geometry (`make handoff-compare` finds its LEF abstract and pin order equal
to 1.0's), but its timing views change, and the chip must time the block again with
them.

What changed from 1.1:

- A symbol whose carrier 0 comes 1 to 8 cycles after the previous carrier 511 is no
  longer dropped as an overrun when carrier 0 of the symbol in detection is masked.
  From the end of a symbol to its decision the write-back pointer holds that symbol's
  first active carrier by its own mask, where it held 0 (`nsd_ingest`,
  `nsd_sequencer`). The bench run masked_start covers it and fails on 1.1's RTL.
- The core-reset status reaches the APB side only through a two-flop synchronizer on
  pclk (`u_core_alive`, whose input test_mode holds high in scan test), so an access
  in progress when rst_n falls ends by the third pclk edge after the fall, as the
  interface's Resets section states. The core_reset run checks that edge and fails on
  1.1's RTL. Sign-off's crossing entry for `u_core_reset.second_stage` is a
  synchroniser entry limited to `u_core_alive.first_stage`. Sign-off's crossings check
  does not judge reset-domain crossings and passed 1.1's netlist with the narrowed
  entry, so `make reset-crossing` stands in, and it fails on 1.1's netlist.
- `make ir-drop` reads the locked limit of 1.0%, the block's share of the 3% rail
  limit, and its bad input (`make ir-drop-cases`) has a drop over 1% and under 3%.
- The core_reset run ends with rst_n pulled low in scan capture, which catches a
  mutant of the reset bypass that no run reached.
- Clock tree stubs keep the box from their net's nearest cell pin 5 um clear of the
  macros and the notch (`flow/clock_tree.tcl`, after the trunk-stage stops of run R40),
  and a last split ECO round (5_9) follows the size round (after run R42's slew miss).

Before and after (sign-off's figures of R39 and R43):

| Figure | 1.1 (run R39) | 1.1.1 (run R43) |
| --- | --- | --- |
| Synthesized cells | 86,835 | 87,043 |
| Placed cells (placed_cells) | 108,479 | 108,333 |
| Cell area (cell_area_um2) | 950,245 um2 | 946,966 um2 |
| Power on the workload | 188.5 mW | 187.5 mW |
| Standard cells (power_mw - macro_power_mw) | 76.53 mW | 75.59 mW |
| Clock network (clock_power_mw) | 19.67 mW | 18.86 mW |
| Setup, hold | +0.053, +0.054 ns | +0.089, +0.065 ns |

To rebuild 1.1.1: clone the repository at commit c32f23a, keep `build/` empty, and
run `make signoff`, then `make handoff`. At the pinned thread counts (the flow 8, the
detailed router 10, sign-off 8), `make signoff` took 3 hours 56 minutes in run R44
(a clean clone of commit c159663, with the same flow and bench): 3 hours 2 minutes to
GDS and SPEF, 36 minutes of sign-off and 17 of the own checks.

## Release 1.1

Release 1.1 recovers area and power at the released outline, without changing the
function or the geometry that the chip sees. It is the design and flow of commit
dda41b1, built and checked by run R39 (`runs/r39_release_1_1.rst`), with sign-off's verdict SIGNOFF OPEN. It
drops into the chip in place of 1.0 as geometry (the outline and notch, the nine macros'
origins and orientations, every pin's side, layer, position and order, the straps, the
36 ring bars and the reserved met4 tracks are 1.0's, as `make handoff-compare` shows),
but its timing views change, and the chip must time the block again with them.

What changed from 1.0:

- The outline is held at 1.0's 3020 um side, and the floorplan check compares the die
  and the nine macros with 1.0's (`scripts/reference/floorplan_1.0.tsv`).
- Synthesis maps the logic by area flow at ss and the covariance unit as 1.0 did
  (`flow/synth.tcl`, run R30). Placement ends with one setup repair pass.
- The clock tree of the 1.1 clock plan (`doc/clock_plan_1_1.rst`, run R31): fewer,
  larger gate groups, balance by wire on the tree's own nets instead of delay chains,
  and a shorter insertion delay (`doc/integration.rst`). Its trunks keep 1.0 um off every macro edge while
  they are routed (runs R33 to R36), their via stacks are measured against the minimum
  area and patched, and every long trunk wire has a signal keep-out on the next track
  on each side through all signal routing (run R38, `doc/plan.rst`).
- Global routing repairs antennas to a margin of 10% (run R34). The first ECO round
  puts diodes, not buffers, at leaf clock pins over the antenna ratio, and after the
  split round a last ECO round resizes cells for setup and hold with buf_8 or larger as
  its only buffers (`flow/eco_size.tcl`).
- `make handoff-compare`, the Liberty insertion table and `make unit-report`
  (`runs/r28_by_unit.rst` measures 1.0 by unit).

Before and after (sign-off's figures of R28 and R39):

| Figure | 1.0 (run R28) | 1.1 (run R39) | 1.1 against 1.0 |
| --- | --- | --- | --- |
| Synthesized cells | 121,608 | 86,835 | 0.71 |
| Placed cells (placed_cells) | 145,746 | 108,479 | 0.74 (goal 0.70) |
| Cell area (cell_area_um2) | 1,011,093 um2 | 950,245 um2 | 0.94 (goal 0.88) |
| Power on the workload | 202.0 mW | 188.5 mW | 0.93 |
| Standard cells (power_mw - macro_power_mw) | 90.0 mW | 76.53 mW | 0.850 (goal 0.85: 76.5 mW) |
| Clock network (clock_power_mw) | 32.6 mW | 19.67 mW | 0.60 |

To rebuild 1.1: clone the repository at commit dda41b1, keep `build/` empty, and run
`make signoff`, then `make handoff`. Here, at the pinned thread counts (the flow 8, the
detailed router 10, sign-off 8), `make signoff` took 3 hours 20 minutes (run R39).
Main's flow files after dda41b1 add the coupling-offset mechanism of the trunk stage
(commit 0191cb8), which reads `flow/clock_leaf_offsets.tsv` when it is present; main
holds no such table, so the stage then adds nothing to any arrival and keeps two
balance rounds, as in runs R40 to R43.

To rebuild 1.0: clone at commit a666273 and do the same; it took 4 hours 33 minutes
(run R28, below).

Open in 1.1: the 'tool:' rows of the SRAM supplies (for which the chip's own checks
must show every ring joined by its met5) and three goals (cells, cell area and
standard-cell power: 108,479 placed cells, 950,245 um2 and 76.531 mW in R39), with the
skew of 0.596 ns at ss on the maximum extraction, 4 ps inside the limit.

## Release 1.0

Release 1.0 is the design and flow of commit f2fd43f with the pending list of commit
a666273, built and checked by run R28: `make signoff` in a clean clone of commit
f2fd43f, with an empty build folder and an empty home folder, `signoff run --record`
and the project's own checks, with `make handoff` beside its sign-off step
(`runs/r28_clean_checkout.rst`). Sign-off's verdict was SIGNOFF OPEN, with 25 checks
passed and the four 'tool:' rows open. Every database of R28 equals, byte for byte, the
one of the runs that it repeats (R25 up to the third ECO round, R29 from the split
round on). Its figures are the 1.0 column above; its picture is
`runs/r29_routed_small.png` (R29, the same GDS).

To rebuild it: clone the repository at commit a666273 (or a later commit of 1.0 that
changes no flow input), keep `build/` empty, and run `make signoff`, then `make
handoff`. Here `make signoff` took 4 hours 33 minutes and `make handoff` 9 minutes.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | the plan (the specification, with floorplan and clocking), the interface, the design review table, the integration notes |
| `model/` | the bit-exact reference model, the generator of the whitening schedule and the generator of the bench cases |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench and the SRAM simulation model |
| `tests/cases/` | stimulus and expected results written by `model/gen_cases.py`, and bad inputs for the project's own checks |
| `constraints/` | SDC for the func and shift modes and for the flow |
| `flow/` | OpenROAD-flow-scripts configuration for synthesis, the project's own Tcl stages and the hand-off views |
| `scripts/` | the project's own checks and helpers (floorplan check, utilization, ring-bar table, pictures, hand-off read-back) |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the run table, run records and layout pictures |

## Tools

The project needs the machine's `signoff` command (its sign-off), OpenROAD-flow-scripts
in `$FLOW_HOME` with OpenROAD and Yosys (read_slang built in), OpenSTA (`sta`),
Verilator, KLayout, Icarus Verilog, Python 3 and the sky130A kit in `$PDK_ROOT`
(sky130_fd_sc_hd and sky130_sram_macros).

## Use

| Command | What it does |
| --- | --- |
| `bash .ci/run` | the test command (89 minutes from a clean clone of commit c159663 here, with an empty home folder, beside run R43c; 12 passed, 0 failed): sign-off's lock, design, bench, coverage and mutants; the decision latency and four-state checks and their bad inputs; the routing-DEF, trunk-geometry and clock-leaf-offset cases; the flow through placement; the reset crossing check and its bad input on the placed database; sign-off's early run on the placed database; the floorplan and scan check, and the floorplan and constraint checks on their bad inputs (a turned and a moved macro among them) |
| `make signoff` | the whole flow from the committed files to GDS, `signoff run` with `--record`, then the project's own checks below; outside CI |
| `make synth floorplan pdn place cts clock-route grt route eco final gds spef` | the flow, stage by stage, into `build/flow/` (`eco` runs the three repair ECO rounds, the split round, the size round and the last split round; `ROUTE_END_ITER=` bounds the detailed router's rounds) |
| `make handoff`, `make handoff-check`, `make handoff-cases` | the hand-off views and their read-back; each read-back check on its bad input |
| `make handoff-compare`, `make handoff-reference` | the geometry of the hand-off views against release 1.0's reference table; that table written from a release's database (`RELEASE_DB=`, `RELEASE_RUN=`, `RELEASE_COMMIT=`) |
| `make handoff-insertion`, `make insertion-reference` | the Liberty models' clock insertion delays beside release 1.0's (`scripts/reference/insertion_1.0.tsv`); that table written from `build/handoff/` |
| `make unit-report` | cells, area and power by unit and by kind, from a final database and sign-off's power (`UNIT_DB=`, `UNIT_POWER=`) |
| `make manufacturability clock-skew clock-slew clock-leaf-spread clock-power utilization ir-drop reset-crossing` | the project's layout checks on `build/flow/6_final.odb` (`CHECK_DB=` for another, `CHECK_SPEF=` for extracted wires) |
| `make clock-leaf-offsets` | the trunk stage's coupling offsets per clock leaf, written to `flow/clock_leaf_offsets.tsv` from a run's trunk-stage and routed databases (`OFFSETS_RUN=` names the run) |
| `make picture`, `make routed-picture` | the placed picture (`PICTURE_STAGE=`), and met1 to met4 of the GDS |
| `make scan-shift latency four-state` | the scan shift through every chain, the decision latency over the slot phases, the four-state run |
| `make *-cases` | each own check on its bad input, which it must reject |
| `make bench`, `make early` | sign-off's bench on the RTL; sign-off's early run on the placed database |
| `make bench-multipliers` | the bench with 13 and 14 pool multipliers |
| `make schedule`, `make cases` | regenerate the whitening schedule and the bench cases |

`build/` may be a link to a cache folder; every result is rebuilt from committed files.
