# Bench cases

Every run of the mersey_nsd testbench plays the stimulus in one folder here and compares the block's outputs with the expected results beside it. All the files are written by `python3 model/gen_cases.py` from the reference model, and the first line of each file says so. After a change to the model or to a run, rerun that command; it rewrites every folder, and the same command always gives the same files.

The received symbols follow y = 4 H x + n on a 2x2 channel, with a noise floor that varies by a factor of eight over the carriers, a few narrowband interferers, and impulse bursts of about 20000 on a band of carriers. The generator builds a run as a schedule in clk cycles: FFT carriers, channel words, register accesses, reset pulses and llr_ready stalls. It then works out, event by event, what the Mersey-NSD interface says must come out, and calls `Block.symbol()` of the model for every decided symbol. Some timing is left open by the interface, such as the pipeline latency or the cycle at which an access lands in the core. That timing is bounded with a margin (below), and the generator stops with an error rather than write a case whose outcome would depend on it. Where the interface allows two outcomes, for example a channel word written while its carrier is detected or an access cut by a reset, the expected file holds both and the bench accepts either.

## Runs

| Run | Plusargs | What it covers |
| --- | --- | --- |
| workload | `+test=workload` | Seven symbols at the product's rate (a carrier every 6.4 cycles, 445 idle cycles after carrier 511), background and impulse symbols in turn, 400 active carriers with five gaps. Prints `FIGURE carrier_cycles`, the first-word latency and the impulse_flag latency of every symbol. It is the run for power. |
| stall | `+test=stall +stall_cycles=N` | Random llr_ready back-pressure over a whole symbol. Then llr_ready low for N cycles (nothing is lost) and, two symbols later, for N + 24 cycles (the next symbol is dropped with OVERRUNS + 1, the stalled one is intact). |
| burst | `+test=burst` | A burst of one carrier per cycle right after carrier 511 (overrun), a stray index 300 while idle, a carrier out of order, an index 0 inside a symbol, and an all-masked symbol that is decided and counted without LLR words. Every row of the ingest table is reached. |
| channel | `+test=channel` | All 512 channel words rewritten during one symbol's detection with chan_valid random: far ahead of detection (the new word), around each carrier's detection (either word, with waits in the holding register) and behind it (the old word). Three more symbols follow the covariance of whichever word each carrier used. |
| settings | `+test=settings` | Every setting rewritten at random times during traffic, with and without APPLY, including a full second set written after APPLY and before the next detection starts. Then, after a sweep, a symbol with FORGET 0x11 whose residuals leave neighbouring carriers with R11, d22 and the whitened column norm in different powers of four, and a symbol detected with that covariance (see below). |
| init | `+test=init` | FFT carriers from the first cycle after reset and through the sweep, a symbol starting 520 cycles after the release, CTRL.INIT refused during ingest and detection (not even APPLY is taken), and two sweeps with new COV_INIT values, one written during the other sweep. The symbol after each sweep has 160 carriers at the edge of the impulse threshold, and IMP_COUNT is set to exactly its number of hits (an impulse) and then to one more (background), so a single miscounted carrier shows. The second one also has samples near full scale, and some channel words are at full scale. Then four symbols, each after its own sweep and with an apply just before its carrier 0, whose carrier 0 hits under the new threshold only, the old threshold only, the old mask only and the new mask only. IMP_COUNT is one more than the hits of the other carriers, so the decision shows which set carrier 0 was tested with. Last, two symbols for the saturation of the whitening and QR (see below). |
| core_reset | `+test=core_reset` | rst_n alone for 100 ns during detection and during an access, an access in the first pclk cycle after the core is out of reset, reset values of every register, the channel rewritten after each reset, a long reset right after a carrier 511 with accesses that end with PSLVERR, and the following symbols against a fresh model. Then rst_n for 100 ns in each of the nine cycles from a carrier 511 to its decision, the first one in the cycle that would sample that carrier. Each reset is followed by reads of SYMBOLS, IMPULSES and STATUS, which must show no decision, and by a symbol on every eighth carrier. Then rst_n between two pclk edges in each of the first three pclk cycles of a read and of a write, and one and two edges before the setup cycle of each: PSLVERR, with pready low until the third rising pclk edge after the fall and high from it. Last, rst_n for 100 ns in scan capture (see below), after the four counters, IMP_THRESH, IMP_COUNT, FORGET, COV_INIT, LLR_SCALE and MASK7 have been written away from their reset values and an apply has been left pending. |
| apb_reset | `+test=apb_reset` | presetn alone for 100 ns with no access and in each of the first seven pclk cycles of a write and of a read, with traffic running undisturbed and an access in the first pclk cycle after presetn rises. |
| reset_cross | `+test=reset_cross` | presetn, rst_n and both together, each in every pclk cycle of a write and of a read, with random register contents and a randomly shifted pclk phase. Afterwards the register holds a value the rules allow, and the next accesses return their own data. |
| apb | `+test=apb` | Reset values, every writable bit, read-only STATUS, unmapped and misaligned addresses, APPLY and INIT in CTRL, saturation of all four counters, and a write of FRAME_ERRORS against a framing error in every cycle. |
| masked_start | `+test=masked_start` | Carriers 0 to F-1 masked (F = 1, 37, 300, 510, 511), a symbol on consecutive cycles, and the next one's carrier 0 1 to 8 cycles after its carrier 511, with carriers below F at once and every other carrier k after the latest write-back of the active carriers up to k. Every carrier 0 is taken: no OVERRUNS, and each symbol decided. |
| spacing | `+test=spacing` | Carriers 6 and 6.4 cycles apart, single carriers at random gaps of 1 to 40 cycles, 40 cycles apart, and a lone carrier 511 after a pause of 1000 cycles, whose decision and LLR words must not wait for the next symbol. |
| bad_llr | `+test=bad_llr` | Not a bench run. It is the apb run with one bit of its only expected LLR word flipped, and the bench must end with BENCH FAIL on it. |

In scan capture test_mode is high and scan_en low, so the clocks and clock gates run as in functional mode and the core reset follows rst_n past its synchronizer. chan_ready, which is high before the reset, must be low 1 ns after rst_n falls, before any clk edge. test_mode falls 3 clk edges after rst_n rises, when the synchronizer has released the core as well, and the reads that follow in functional mode must return the reset values, with INIT_BUSY and CTRL.INIT set by the sweep.

The stall starts right after the first LLR word of the symbol is taken. N is the specification's longest lossless stall for a stall placed there, with every carrier active and the product's timing.

## Covariance cases

The last symbols of the init and settings runs follow a sweep, so the generator knows the covariance that each of their carriers starts from and can choose the samples for what the next symbol sees.

In the settings run the odd carriers of the first symbol get a large residual, larger on port 2 than on port 1, and the even ones almost none. With FORGET 0x11 this leaves R11, d22 and the column norm of neighbouring carriers about 16 times apart, and a carrier is redrawn until its three rsqrt exponents differ from its neighbour's. The generator prints how many neighbours differ (all of them in R11 and d22, 457 of 511 in the norm). FORGET 0 would not do, because a covariance taken from one residual has rank one and its d22 is 1 on almost every carrier. LLR_SCALE is 0x04, so that most of the second symbol's LLRs do not saturate.

In the init run FORGET is 0, so each carrier of the second symbol is whitened with exactly the residual of the first. A seeded search over channels and samples of both symbols finds, for every saturating step of the whitening and QR (w, u2, hw, l21, r11, r12, z1, r22, z2), a carrier whose value before saturation lies within 512 beyond or inside -32768 and 32767. It reads the values from `whiten_qr()` of the model itself. q and r11 cannot reach all of these windows. |q| is at most 2^14, and r11 is half the root of a norm of at most 2^32, which the model keeps within 0 to 32767. So 33 windows are searched for, and the generator stops with an error if one is not found. It prints the carrier that it used for each.

## Timing bounds

The bench and the generator rely on these bounds. Those marked as the interface's come from it, and the others are margins that we chose.

| Bound | Value | Source |
| --- | --- | --- |
| APB access, setup cycle to pready | at most 6 pclk cycles | interface |
| Access cut by rst_n, not acknowledged by the second pclk edge after the fall | PSLVERR, pready from the third edge | interface |
| Access start to its effect in the core | 16 clk cycles | margin |
| impulse_flag update after carrier 511 | within 12 cycles | margin on the interface's "about 6" |
| Write-back of the active carrier of rank r | 8 + 6r to 209 + 6r cycles after carrier 511 | margin |
| Last LLR word of a symbol with n active carriers | 259 + 6(n - 1) cycles after carrier 511 | margin |
| Sweep after the release of rst_n | over 512 cycles after it | interface |
| Channel word at start-up | 3 cycles a word | margin on the interface's "at once" |

## Files

| File | One line per |
| --- | --- |
| run.hex | parameter: record counts, end and watchdog cycles, pclk phase, llr_ready random window, seed, figures, release cycle |
| fft.hex | carrier: the cycle that samples it, symbol number and decision of a decided carrier 511, index, data |
| chan.hex | channel word: earliest cycle, deadline, random chan_valid, index, data |
| llr.hex | expected word: mode (exact, either of two, or the one that follows an earlier choice), the reset that may cut it, symbol, index, last, deadline, data and other data |
| apb.hex | access: start cycle, deadline, control (write, first cycle after a reset, allowed outcomes, comparison, injected reset and its pclk cycle and offset, setup cycle delay, pready edge after the rst_n fall, pclk stretch), address, write data, expected values, mask, reset length |
| pulse.hex | reset pulse: cycle, which reset (bit 0 presetn, bit 1 rst_n, bit 2 with test_mode high), offset and length |
| stall.hex | llr_ready stall: the expected word after which it starts, and its length |
