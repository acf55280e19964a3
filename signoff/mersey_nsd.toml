# Mersey-NSD sign-off configuration (the implementation's part; limits are locked)
include = "signoff/mersey_nsd.limits.toml"
design = "design.json"
patience = 4

[vars]
stage = "6_final"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/$stage.odb"
gds = "build/flow/$stage.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The run-time LEF copy adds the gate area of every input, which the kit's view lacks,
# and leaves out the met3 strips along the pin edges, which the kit's GDS does not have
# (flow/sram_lef.py), as the layout's own copy does.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# scan is stitched by the flow after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan; functional mode holds scan_en and test_mode at 0"

# clock-domain crossings of the APB bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request_pclk"]
reason = "four-phase request from pclk into clk through u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.acknowledge"]
reason = "four-phase acknowledge from clk into pclk through u_acknowledge_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.request_address", "u_apb_bridge.request_write", "u_apb_bridge.request_write_data"]
reason = "held from the setup cycle until the acknowledge falls; the core reads them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.read_data_held", "u_apb_bridge.error_held"]
reason = "held from the core's response until the next request; the APB side reads them only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets assert asynchronously and release through nsd_reset_sync in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.second_stage"]
to = ["u_core_alive.first_stage"]
reason = "the core-reset status into pclk as data through u_core_alive, for its fall as well as its rise"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in scan test, so the pins drive the resets directly"

[[allow]]
what = "unread_input"
names = ["penable"]
reason = "an APB access starts at its setup cycle, so the slave needs psel alone"

# Port budgets where the locked limits name none: the functional ports in shift mode
# keep their functional budgets, and the scan ports in functional mode get a fifth of
# their clock's period, as the tester has in shift (they are idle in functional mode but
# timed, so that the flow repairs the shift paths too).
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["fft_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["chan_*"]
modes = ["shift"]
input_ns = [0.0, 6.3]
output_ns = [0.0, 6.3]

[[timing.port]]
name = ["llr_*"]
modes = ["shift"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]

[[timing.port]]
name = ["impulse_flag"]
modes = ["shift"]
output_ns = [0.0, 6.9]

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*"]
modes = ["shift"]
input_ns = [0.0, 12.5]

[[timing.port]]
name = ["prdata*", "pready", "pslverr"]
modes = ["shift"]
output_ns = [0.0, 12.5]

# The kit's SRAM view limits the address and mask inputs to 0.04 ns, which no cell
# meets; the flow's run-time copy of the view drops exactly those limits, and the SDC's
# maximum transition holds the pins instead.
[[timing.macro_pin]]
name = ["*.u_mem/addr0*", "*.u_mem/addr1*", "*.u_mem/wmask0*"]
reason = "the kit view's 0.04 ns limit on these pins is met by no cell; the SDC's maximum transition holds them"

# Power over the workload's traffic, from the first carrier to the last LLR word
[power]
from_ns = "traffic_from_ns"
to_ns = "traffic_to_ns"

# Release 1.1 recovers area and power at the released outline, on the final layout:
# 0.70 of 1.0's 145,746 placed cells, 0.88 of its 1,011,093 um2 of cell area and 0.85 of
# its 90.0 mW in standard cells (run R28). The logic cells are recorded.
[[goal]]
figure = "placed_cells"
max = 102000

[[goal]]
figure = "cell_area_um2"
max = 890000

[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 76.5

[[goal]]
figure = "logic_cells"
