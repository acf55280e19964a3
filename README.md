# Mersey-NSD

Mersey-NSD is the impulsive-noise suppressor and 2x2 MIMO detector of a powerline
smart-grid modem. It sits between the receiver's FFT and the deinterleaver, decides for
every OFDM symbol whether impulsive noise hit it, whitens each of its 512 carriers with
the noise covariance of that state, factors the whitened 2x2 channel and sends four
6-bit max-log LLRs per active carrier. The block `mersey_nsd` is one flat level on
sky130hd at 80 MHz, with nine sky130_sram_2kbyte_1rw1r_32x512_8 macros, on an L-shaped
outline that leaves its northeast corner to the analog front end.

![Placed mersey_nsd, run R14: macros in three columns at the die's edges, their read ports toward one logic region](runs/r14_placed_small.png)

The block is **not signed off**. The one full sign-off run so far (run R07, `signoff
run --record` from commit 0353ca8, both modes, all three corners, parasitics extracted
by sign-off) ended **SIGNOFF FAIL** on a layout whose route was unfinished (24,974
violations after three rounds of the detailed router). Every miss stands in
`signoff/pending`, and `runs/r07_routing_and_signoff.rst` gives the figures.

Since then the floorplan was redesigned from the data flow (plan, Floorplan; review
cases F1 to F7): the nine macros stand in three columns at the die's edges with their
read ports toward one logic region of 4.1 mm2, twice the cell area and more, and the
capture flops sit beside their read-data pins. The clock tree is planned (plan, Clock
tree): gates copied next to their registers, taps, and a balanced trunk that a stage of
its own routes on met3 and met4 ahead of the signals. The block's own static IR-drop
analysis stands in for sign-off's (`make ir-drop`). The layout of the current RTL is
placed, has its planned tree and held trunks, and its first global route has no
overflow (run R14); it is not yet detail-routed or signed off. The RTL was frozen at commit 1bf14de; commits 453faba and aeb25ed changed its form
after the freeze, each for a sign-off report (plan, RTL freeze), and sign-off's rtl
check now passes (run R10). The block is one flat level, so its own timing is also the
flat timing; sign-off's levels check has no hardened block to judge.

## Targets and results

| Target | Specification | Result | Run, commit |
| --- | --- | --- | --- |
| Core clock | 12.5 ns at ss_100C_1v60, 0.38 ns setup uncertainty | sign-off, func: setup -1.102 ns at ss (128 endpoints, 41.9 ns in all), on the unfinished route | R07, 0353ca8 |
| Core clock, placed | as above, estimated parasitics, ideal clocks | +0.058 ns setup at ss, +0.049 ns hold at ff (CI flow); at global routing after repair +0.029 ns setup at ss, +0.050 ns hold at ff | R14, 4318156 |
| Hold | 50 ps uncertainty | sign-off: -0.099 ns at tt, -0.059 ns at ff, -0.011 ns at ss (at most 5 endpoints, SRAM write data) | R07, 0353ca8 |
| Throughput | one carrier every 6 cycles | bench_carrier_cycles 6 (sign-off's bench) | R07, 0353ca8 |
| Last carrier to first covariance read | at most 9 cycles | 8 cycles in all six slot phases (`make latency`) | R07, 8ef1151 |
| Starting utilization | 45% | 44.8% of the L core from the synthesized area; 47.1% placed | R07, 8ef1151 (`make utilization`); R12 |
| Final utilization | -- | 48.9% of the L core (cells and macros), 6_final.odb | R07, 8ef1151 (`make utilization`) |
| Cells | about 38,000 (limit 120,000) | 121,617 synthesized (117,907 logic cells) for commit aeb25ed; sign-off's size check passes | R10, aeb25ed |
| Core clock skew | 0.6 ns | planned tree before routing: 0.340 ns at ss, 0.262 ns at tt, 0.180 ns at ff (9,810 register and 18 macro clock pins); routed R07 tree: 2.015, 1.287, 0.945 ns | R14 (`make clock-skew`); R07 |
| Clock slew | the SDC's 0.75 ns; 150 ps at clock pins at tt | planned tree before routing: 0.589 ns worst at ss over 16,066 clock network pins (R14), 131 ps at clock pins at tt (R15); routed R07 tree: 1.655 ns at ss | R14, R15; R07 (`make clock-slew`) |
| Global routing overflow | none before detailed routing | 0 at the first global route with adjustments of 0.45, 0.35, 0.20 and 0.20, 3 tiles one over after repair; 486 before the macros were aligned to the router's tiles (R11); 450 in R05 | R14, 4318156 |
| Detailed routing | no violation | new floorplan: 25,423 after the first round (R07's routes: 118,809), then a crash of the router with the trunks held; R07: 24,974 after 3 rounds, sign-off 4,684 shorts, 1,478 LVS shorts, 6,774 DRC rule violations | R16; R07, 0353ca8 |
| Static IR drop | 3% per rail | own analysis, chip's met5 at the platform's pitch, SRAMs fed by the chip: 0.086% on VDD, 0.045% on VSS (routed R07 database); sign-off's check is a 'tool:' row | R07 database, e0a04fc (`make ir-drop`) |
| Power | -- | 214.4 mW on the workload (SRAMs as Liberty states them) | R07, 0353ca8 |
| Manufacturability rules | zero exceptions on the routed database | R07: padding 0 of 15,654 cells, reserved met4 tracks 0 and 0, clock trunks 11,342 met1 and met2 shapes; trunk stage on R08's tree: 0 exceptions, met1 and met2 only in via stacks at pins | R07; R13 (`make manufacturability`) |
| Scan chains | eight, shift through every chain | all eight pass in Verilator and Icarus on the routed netlist | R07, 8ef1151 (`make scan-shift`) |
| Four-state reset | no control output unknown | passes on the synthesized netlist of the R07 layout | R07, 8ef1151 (`make four-state`) |
| Bench coverage | 90% lines and branches | 99.64% lines, 98.99% branches | R10, aeb25ed |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 in control; the three survivors argued in doc/plan.rst | R10, aeb25ed |
| Gate-level simulation, equivalence | bench on both netlists; final equal to synthesized | gatesim 22 of 22; equiv 6 of 6 | R07, 0353ca8 |

What is open is listed in `signoff/pending` and in the run records.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | the plan (the specification, with floorplan and clocking), the interface, the design review table, the integration notes |
| `model/` | the bit-exact reference model, the generator of the whitening schedule and the generator of the bench cases |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench and the SRAM simulation model |
| `tests/cases/` | stimulus and expected results written by `model/gen_cases.py`, and bad inputs for the project's own checks |
| `constraints/` | SDC for the func and shift modes and for the flow |
| `flow/` | OpenROAD-flow-scripts configuration for synthesis and the project's own Tcl stages |
| `scripts/` | the project's own checks and helpers (floorplan check, utilization, ring-bar table, pictures) |
| `signoff/` | the sign-off configuration and the locked limits |
| `runs/` | the run table, run records and layout pictures |

## Tools

The project needs the machine's `signoff` command (its sign-off), OpenROAD-flow-scripts
in `$FLOW_HOME` with OpenROAD and Yosys (read_slang built in), Verilator, KLayout, Icarus
Verilog, Python 3 and the sky130A kit in `$PDK_ROOT` (sky130_fd_sc_hd and
sky130_sram_macros).

## Use

| Command | What it does |
| --- | --- |
| `bash .ci/run` | the test command (about 60 minutes here): sign-off's lock, design, bench, coverage and mutants; the decision latency and four-state checks and their bad inputs; the flow through placement; sign-off's early run on the placed database; the floorplan and scan check |
| `make signoff` | the whole flow from the committed files to GDS, `signoff run` with `--record`, then the project's own checks below; outside CI |
| `make synth floorplan pdn place cts clock-route grt route final gds spef` | the flow, stage by stage, into `build/flow/` (`ROUTE_END_ITER=` bounds the detailed router's rounds) |
| `make manufacturability clock-skew clock-slew utilization ir-drop` | the project's layout checks on `build/flow/6_final.odb` (`CHECK_DB=` for another, `CHECK_SPEF=` for extracted wires) |
| `make picture`, `make routed-picture` | the placed picture (`PICTURE_STAGE=`), and met1 to met4 of the GDS |
| `make scan-shift latency four-state` | the scan shift through every chain, the decision latency over the slot phases, the four-state run |
| `make *-cases` | each own check on its bad input, which it must reject |
| `make bench`, `make early` | sign-off's bench on the RTL; sign-off's early run on the placed database |
| `make bench-multipliers` | the bench with 13 and 14 pool multipliers |
| `make schedule`, `make cases` | regenerate the whitening schedule and the bench cases |

`build/` may be a link to a cache folder; every result is rebuilt from committed files.
