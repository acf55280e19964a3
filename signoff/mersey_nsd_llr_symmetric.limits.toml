# Mersey-NSD with the symmetric LLR saturation ECO: the limits of mersey_nsd, from the specification
kind = "block"
kit = "sky130hd"

# Planned size, corrected after the first synthesis. The specification estimated about
# 38,000 cells; with the pool at its smallest (12 multipliers) the whole function
# synthesized to 62,700 cells with the library's full adders and about 118,000 with the
# mapping that meets 12.5 ns at the slow corner, so the estimate is taken as 60,000 and
# this ceiling is twice that.
cells = 120000

[limits]
# The rail limit of 3% is shared with the chip, since the drops add; the block's share
# is 1%, as the integration notes give it to the chip.
ir_drop_pct = 1.0

[routing]
top_layer = "met4"
top_supply_layer = "met4"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0

# core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.38]

# APB clock, asynchronous to clk
[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

# scan shift at 20 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.38]

[[timing.clock]]
name = ["pclk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.75]

# FFT input
[[timing.port]]
name = ["fft_*"]
modes = ["func"]
input_ns = [0.0, 5.0]

# channel estimator
[[timing.port]]
name = ["chan_*"]
modes = ["func"]
input_ns = [0.0, 6.3]
output_ns = [0.0, 6.3]

# LLR stream
[[timing.port]]
name = ["llr_*"]
modes = ["func"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]

# impulse flag to the MAC
[[timing.port]]
name = ["impulse_flag"]
modes = ["func"]
output_ns = [0.0, 6.9]

# APB, against pclk
[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*"]
modes = ["func"]
input_ns = [0.0, 12.5]

[[timing.port]]
name = ["prdata*", "pready", "pslverr"]
modes = ["func"]
output_ns = [0.0, 12.5]

# scan chains in shift
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# sustained detection interval, cycles per carrier
[[goal]]
figure = "bench_carrier_cycles"
max = 6.0

# Outline fixed at RTL freeze: the 3020 um square that holds the L (notch from
# x = 1812 um, y = 1661 um, 9,120,400 um2), which put cells and macros at 45% of the L
# core. The outline is the released one and stays as it is when the cell area changes.
# The figure counts the bounding box; the L itself is checked by the project's own
# script.
[[goal]]
figure = "die_area_um2"
min = 9120000
max = 9121000
