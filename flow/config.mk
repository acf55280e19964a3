# Mersey-NSD synthesis through OpenROAD-flow-scripts

export DESIGN_NAME = mersey_nsd
export DESIGN_NICKNAME = mersey_nsd
export PLATFORM = sky130hd

export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/flow.sdc
export SYNTH_HDL_FRONTEND = slang

# SRAM as a black box, with the run-time Liberty copy that lacks the 0.04 ns pin limit
export ADDITIONAL_LEFS = $(SRAM_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB)

# Flat netlist. The flow names each register after its RTL signal, which the
# equivalence check relies on.
export SYNTH_HIERARCHICAL = 0

# Mapping
# With the stock adder map the sums become full-adder cells, which take about 1.1 ns
# each at ss, so the adder map is left empty and synth skips its ABC run. The project's
# script maps the logic by area flow at ss, and the covariance unit, whose error sums
# are the block's longest paths, with the stock area script at tt as release 1.0 did
# (trials in run R30).
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/synth.tcl
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 12500
export ABC_SCRIPT = $(PROJECT_ROOT)/flow/abc_nf.script
export ABC_LIBERTY = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
export ABC_DELAY_PS = 6000
export FAST_MODULES = nsd_covtrack*
export FAST_ABC_SCRIPT = $(FLOW_HOME)/scripts/abc_area.script
export FAST_ABC_LIBERTY = $(PLATFORM_DIR)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
export FAST_ABC_DELAY_PS = 12500

# Enable flops would become sedfxtp at scan insertion, which costs a slow-corner path
# about twice what sdfxtp with a mux in front does.
export DONT_USE_CELLS += sky130_fd_sc_hd__edfx*

# The RTL's largest register array (4 x 1792 bits) is meant as flip-flops. It is above
# the flow's 4096-bit guard against RAMs left to synthesis.
export SYNTH_MEMORY_MAX_BITS = 8192
