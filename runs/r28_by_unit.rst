R28 by unit and by kind: where release 1.0's area and power are
================================================================

Release 1.0 (run R28, commit a666273) measured by RTL unit and by kind of cell, at
synthesis (the flow's flat ``1_synth.v``) and in the final layout (``6_final.odb`` with
sign-off's per-instance power on the workload, tt_025C_1v80), from the run's files kept
in its build folder ($R28 below)::

   make unit-report UNIT_DB=$R28/flow/6_final.odb \
     UNIT_POWER=$R28/signoff/full/power/instances.tsv \
     UNIT_RUN="R28 (commit a666273)" UNIT_REPORT=build/unit_report/r28

``scripts/unit_report.py`` (OpenROAD's Python, 1 minute) reads the database, the
instance power table, ``1_synth.v``, sign-off's ``report.json`` and the limits, and a
second synthesis of the same RTL that ``make unit-report-synth`` makes first
(``scripts/unit_report_synth.tcl`` through ORFS in build/unit_report, 1 minute). It
stops on an input that it cannot read or a line that it does not understand;
``make unit-report-cases`` shows it stopping on a power table cut inside its last line,
one cut after 700,000 lines, a netlist with a bad statement and a missing database.
The tables below are its output, unedited; ``runs/r28_unit_report.tsv`` (every stage,
unit and kind) and ``runs/r28_unit_report_groups.tsv`` (register groups and their
labels) are its files, with the generator and run in their first line.

Totals. They reconcile with sign-off's figures, which the script checks: 145,746 placed
cells of 1,011,093 um2 (taps and fill apart), 121,608 synthesized cells of 730,842 um2
(0.731 mm2), 9,896 registers, 202.0 mW, of which 111.9 mW macros (39.9 mW from the SRAM
Liberty in the instance table, plus the 8 mW a macro that sign-off adds,
``power.macro_mw``) and 90.0 mW standard cells. The earlier reading's figures come out
of the same data: the 1,778 clock buffers and inverters (21.8 mW) are the cells of
clkbuf, clkinv and clkdlybuf masters, of which the trace finds 1,369 on the clock
network (21.5 mW) and 409 on data nets (0.2 mW, repair buffers here); its 32,142
buffers, inverters and delay cells (17.6 mW) are the other such masters, most of them
repair buffers (15.0 mW) and inverters inside arithmetic (2.3 mW); the 2,382 clock
cells at synthesis are 30 clock gates and 2,352 clkbuf/clkinv cells that ABC used as
data buffers.

By unit
-------

Synth: cells and area in ``1_synth.v``; final: in ``6_final.odb``, power from the
instance table. A cell that serves several units counts in shares; "Ambig." is the
number of layout cells shared between units. The clock network is shared by the
registers it clocks, so the units' rows include their clock.

======================================================  ===========  =========  ===========  =========  ========  ========  ============
Unit                                                    Synth cells  Synth um2  Final cells  Final um2  Final mW  % std mW  Ambig. cells
======================================================  ===========  =========  ===========  =========  ========  ========  ============
ingest                                                          269      3,845        1,645     13,146      1.79       2.0            46
impulse                                                      13,129     66,768       14,771     83,358      4.22       4.7           133
covtrack                                                     12,410     62,325       14,147     81,853      6.55       7.3         1,121
whiten_qr                                                    59,485    342,239       67,198    442,208     44.11      49.0           782
whiten_qr: pool multipliers (12)                             31,179    170,581       34,812    211,797     20.50      22.8           100
whiten_qr: rsqrt (3, with multipliers)                        8,369     45,645        8,972     54,717      3.93       4.4            51
whiten_qr: delay lines, scaling, QR                          19,938    126,014       23,414    175,695     19.68      21.9           631
maxlog                                                       29,475    170,204       33,196    219,579     18.79      20.9           180
maxlog: LLR FIFO                                              3,091     21,819        3,445     29,967      2.77       3.1            36
maxlog: metrics, LLRs                                        26,384    148,385       29,751    189,612     16.02      17.8           144
sequencer                                                     2,674     18,717        5,939     42,112      3.39       3.8           245
regbank                                                       2,922     51,888        4,172     82,739      4.14       4.6           394
APB bridge                                                      291      3,396          927      8,319      0.68       0.8            50
channel port                                                    499      3,719        2,191     16,969      1.22       1.4            43
SRAM wrappers (capture flops, macro clocks)                     320      6,406        1,209     18,368      4.88       5.4            97
rest (init sweep, reset sync, synchronizers, top glue)          133      1,334          351      2,443      0.27       0.3            21
standard cells                                              121,608    730,842      145,746  1,011,093     90.04     100.0         3,112
SRAM macros (9), Liberty                                          9  2,560,846            9  2,560,846     39.95                        
SRAM macros, power.macro_mw                                                                                72.00                        
fill and taps (not counted)                                                         607,220                 0.00                        
total                                                       121,617  3,291,688      145,755  3,571,940    201.99                        
======================================================  ===========  =========  ===========  =========  ========  ========  ============

By kind
-------

==========================================================  ===========  =========  ===========  =========  ========  ========
Kind                                                        Synth cells  Synth um2  Final cells  Final um2  Final mW  % std mW
==========================================================  ===========  =========  ===========  =========  ========  ========
flip-flops                                                        9,896    209,835        9,896    276,909     22.03      24.5
adders and multipliers                                           89,876    422,725       87,770    425,641     17.60      19.5
register-array read multiplexers                                  3,387     17,459        3,101     23,132      0.82       0.9
clock network: buffers and inverters                                  0          0          992     17,956     19.27      21.4
clock network: clock gates (and their copies)                        30        676        1,676     37,746     11.05      12.3
clock network: delay cells                                            0          0          377      3,811      2.26       2.5
clock network: other cells on clock paths                             0          0            0          0      0.00       0.0
rest: buffers, inverters, delay cells inserted by the flow            0          0       16,655    124,090     15.00      16.7
rest: buffers and inverters from synthesis                        4,200     15,930        2,901     11,237      0.45       0.5
rest: other logic                                                14,217     64,209       14,217     70,055      1.55       1.7
rest: tie cells                                                       2          8           75        282      0.00       0.0
rest: antenna diodes                                                  0          0        8,086     20,234      0.00       0.0
standard cells                                                  121,608    730,842      145,746  1,011,093     90.04     100.0
==========================================================  ===========  =========  ===========  =========  ========  ========

Where recovery can come from
----------------------------

- Whitening: 44.1 mW, half of the standard-cell power, and 44% of the cell area. Its 12
  pool multipliers alone, with their registers and clock, are 170,581 um2 at synthesis
  (23% of the cell area) and 20.5 mW.
  Adders and multipliers are 58% of the synthesized area but 17.6 mW (19.5%) of the
  power: the multiplier architecture and the pool's size are the area lever (R03's
  Booth mapping had 15% fewer cells), much less a power one.
- Clock network: 32.6 mW, more than all arithmetic, in 3,045 cells (6% of the area).
  The 1,676 clock gates (the RTL's 30 and their copies, all sdlclkp_4) draw 11.1 mW.
  The register bank's 1,724 registers draw 0.01 mW, but the 626 clock cells that serve
  only them (its 28 gates and their copies, 422 cells, with buffers and delay cells)
  draw 3.5 mW: a gate ahead of the whole
  branch, open only for a register write, would stop most of it.
- Flip-flops: 22.0 mW and 27% of the area, 10.8 mW of it in the whitening unit (delay
  lines, pool pipeline). Scan versions and sizing make them 32% larger than at
  synthesis.
- Repair buffers: 16,655 cells inserted by the flow, 124,090 um2 and 15.0 mW (13,904 of
  them from placement, 12.5 mW), 8.6 mW of them in the whitening unit. A separate query
  of the database (not in the script) found them spread thin: 8,807 of them are the
  only repair buffer behind their driver, and 4,876 hang from a flip-flop. Shorter wires, e.g.
  between the delay lines and the pool, rather than less logic would recover them.
- The 72 mW that sign-off adds for the nine macros is a fixed figure, not a
  measurement; fewer macros would be the largest single saving if it holds.

Method and its limits
---------------------

- Units. A register belongs to the unit of its RTL name (synchronizers, reset
  synchronizers, init sweep and top-level registers to 'rest'; the SRAM wrappers'
  capture flops to their own row). Every other cell is shared by the registers that its
  fan-out cone reaches, through combinational cells up to register and clock-gate
  inputs; cells that reach only macro inputs or output ports (1,388 in the layout) by
  the registers of their fan-in cone; antenna diodes by the cell that drives their
  net; the cells of the register-file read multiplexer (registers in the APB bridge)
  go to regbank. The clock network, traced from ports clk and pclk through buffers,
  inverters, delay cells and clock gates, is shared by the registers (and macro clock
  pins, counted for the SRAM wrappers) below each cell. So the clock gate wrappers and
  their copies are counted with the units that they clock, not with 'rest'.
- Ambiguity. 609 synthesized and 3,112 layout cells reach registers of more than one
  unit; taking the majority unit instead of shares would move 1,492 layout cells,
  12,159 um2 and 3.8 mW between units and parts. The shared clock trunk (356 cells,
  6.5 mW) is split by register count: a unit's share of it is not what removing the
  unit would save.
- Check of the attribution. On the second synthesis, where every cell's RTL scope is
  known, the same rule puts 99.3% of the area in the unit of its scope.
- Adders and multipliers are a label of pipeline stages, not of single cells, since ABC
  maps the flat netlist in one piece: a cell counts when every register that it
  reaches belongs to a register group whose input logic lies mostly (by area, at least
  half) inside $alu/$macc operators in the second synthesis, where each operator was
  mapped as a module of its own. 144 of 340 groups are so labelled, and only four lie
  between 35% and 65%. On the second synthesis the label finds 94.2% of the operators'
  area, with 95.6% of what it labels inside them. That synthesis is 56% larger
  (1.14 mm2) than the release's, because module and operator boundaries stop constant
  propagation and ABC's optimization across them; only its labels are used.
- Register-array read multiplexers are the cones of three named arrays only: the pool
  multipliers' operand choice among the delay-line taps, the LLR FIFO head and the
  register-file read. Other array reads (the pool's shift amounts, the FIFO's write
  side) count as arithmetic or other logic.
- In the layout a cell whose name is not in ``1_synth.v`` was inserted by the flow; it
  is a repair buffer even inside an arithmetic stage, and a synthesized cell keeps its
  kind when resized. 117,915 of the 121,608 synthesized cells keep their name.
- Power is sign-off's: workload activity from a simulation without cell delays (no
  glitch power), tt corner, macros as Liberty plus the fixed figure. There is no power
  at synthesis.
- The second synthesis is of the working tree's RTL (here the same ``rtl/`` and
  ``flow/config.mk`` as a666273): a later release must be measured from its own
  checkout, and the script stops when the register groups of the two netlists differ
  by more than 5% (here 433 of 434 are common). Run twice from an empty folder, it gave
  the same tables.
