# Mersey-NSD: build, test and sign-off entry points
# build/ may be a link to a cache folder; every result is rebuilt from committed files.

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG = signoff/mersey_nsd.toml
SIGNOFF_THREADS ?= 8

include flow/flow.mk
include flow/layout_checks.mk
include flow/handoff.mk

.PHONY: all schedule cases bench bench-multipliers mutants early picture routed-picture scan-shift scan-shift-cases signoff ci clean

all: place

# Generated sources
schedule:
	$(PYTHON) model/gen_schedule.py

cases:
	PYTHONPATH=. $(PYTHON) model/gen_cases.py

# Function: the bench on the RTL, then the mutants
bench:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench --out build/signoff/bench

# The same runs with 13 and 14 pool multipliers
bench-multipliers:
	scripts/bench_multipliers.sh 13 14

mutants:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench,mutants --out build/signoff/mutants

# Constraints and taps on the placed database
early: $(FLOW_BUILD)/4_place.odb
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_THREADS) --early $(FLOW_BUILD)/4_place.odb --out build/signoff/early

# Picture of a database for runs/: the placed one, or PICTURE_STAGE=6_final
PICTURE_STAGE ?= 4_place
picture: $(FLOW_BUILD)/$(PICTURE_STAGE).odb
	echo "read_db $<; write_def $(FLOW_BUILD)/$(PICTURE_STAGE)_picture.def" > $(FLOW_BUILD)/write_def.tcl
	$(OPENROAD) -no_init -no_splash -exit $(FLOW_BUILD)/write_def.tcl
	klayout -zz -r scripts/layout_picture.py -rd source=$(FLOW_BUILD)/$(PICTURE_STAGE)_picture.def \
	  -rd picture=$(FLOW_BUILD)/$(PICTURE_STAGE).png

# Picture of the routed block from its GDS, metals met1 to met4
routed-picture: $(FLOW_BUILD)/6_final.gds
	klayout -zz -r scripts/routed_picture.py -rd gds=$< -rd picture=$(FLOW_BUILD)/6_final.png

# Scan shift through every chain of a database's netlist
NETLIST_DB ?= $(FLOW_BUILD)/6_final.odb
SCAN_CASES = build/scan/cases

scan-shift:
	scripts/scan_shift.sh -c $(FLOW_BUILD)/scan_chains.tsv $(NETLIST_DB)

# Each broken chain must fail every run, on exactly the chains that were broken. A
# four-state run takes about eight minutes, so only two cases get one, and the open scan
# input must show unknowns at scan_out.
BREAK_CHAIN = python3 tests/cases/scan_shift/break_chain.py
SCAN_CASE = SCAN_SEEDS=1 scripts/scan_shift.sh -c $(FLOW_BUILD)/scan_chains.tsv

scan-shift-cases:
	scripts/scan_shift.sh -w $(SCAN_CASES)/good.v -o $(SCAN_CASES) $(NETLIST_DB)
	$(BREAK_CHAIN) swap $(SCAN_CASES)/good.v $(FLOW_BUILD)/scan_chains.tsv $(SCAN_CASES)/swap.v \
	  --expect $(SCAN_CASES)/swap.expect
	! SCAN_SIMULATORS=verilator $(SCAN_CASE) -n $(SCAN_CASES)/swap.v -o $(SCAN_CASES)/swap
	$(BREAK_CHAIN) skip $(SCAN_CASES)/good.v $(FLOW_BUILD)/scan_chains.tsv $(SCAN_CASES)/skip.v \
	  --expect $(SCAN_CASES)/skip.expect
	! SCAN_SIMULATORS="verilator icarus" $(SCAN_CASE) -n $(SCAN_CASES)/skip.v -o $(SCAN_CASES)/skip
	$(BREAK_CHAIN) open $(SCAN_CASES)/good.v $(FLOW_BUILD)/scan_chains.tsv $(SCAN_CASES)/open.v \
	  --expect $(SCAN_CASES)/open.expect
	! SCAN_SIMULATORS=icarus $(SCAN_CASE) -n $(SCAN_CASES)/open.v -o $(SCAN_CASES)/open
	grep -qE '^ +4 +clk +1403 +[0-9]+ +[0-9]+ +[1-9][0-9]* +FAIL$$' $(SCAN_CASES)/open/shift_icarus.log \
	  || { echo "open/shift_icarus shows no unknown on chain 4"; exit 1; }
	for log in swap/shift_verilator_seed1 skip/shift_verilator_seed1 skip/shift_icarus open/shift_icarus; do \
	  grep -q '^SCAN SHIFT FAIL$$' $(SCAN_CASES)/$$log.log || { echo "$$log did not run"; exit 1; }; \
	  sed -n 's/^ *\([0-9]\) .* FAIL$$/\1/p' $(SCAN_CASES)/$$log.log \
	    | diff - $(SCAN_CASES)/$${log%%/*}.expect || { echo "$$log failed other chains"; exit 1; }; \
	  echo "$$log fails as expected"; \
	done

# Own simulation checks: decision latency on the workload, four-state reset in Icarus
VERIF_BUILD ?= build/verif2
DESIGN_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
CELL_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SIM_MODELS = tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v
LATENCY_BENCH = $(VERIF_BUILD)/latency/bench
# The four-state run simulates the synthesized netlist, which Icarus reads where it
# rejects the generated schedule package's array parameters.
FOUR_STATE_RTL ?= $(FLOW_BUILD)/1_synth.v

.PHONY: latency latency-cases four-state four-state-cases

$(LATENCY_BENCH): $(DESIGN_FILES) tb/mersey_nsd_tb.sv tb/decision_probe.sv
	mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -j 4 \
	  --Mdir $(@D)/obj --top-module mersey_nsd_tb -o ../bench $(SIM_MODELS) $(DESIGN_FILES) \
	  tb/mersey_nsd_tb.sv tb/decision_probe.sv > $(@D)/build.log 2>&1 || { tail -n 20 $(@D)/build.log; exit 1; }

latency: $(LATENCY_BENCH)
	$(LATENCY_BENCH) +test=workload +period_ns=12.5 > $(VERIF_BUILD)/latency/workload.log 2>&1
	set -o pipefail; $(PYTHON) scripts/decision_latency.py $(VERIF_BUILD)/latency/workload.log \
	  | tee $(VERIF_BUILD)/latency.txt

# Each bad log must fail the latency script for its own reason.
latency-cases:
	mkdir -p $(VERIF_BUILD)/cases
	! $(PYTHON) scripts/decision_latency.py tests/cases/latency/over_budget.txt > $(VERIF_BUILD)/cases/over_budget.txt
	grep -q "^FAIL symbol 3: first covariance read 10 edges" $(VERIF_BUILD)/cases/over_budget.txt
	! $(PYTHON) scripts/decision_latency.py tests/cases/latency/missing_phase.txt > $(VERIF_BUILD)/cases/missing_phase.txt
	grep -q "^FAIL phase 3 of carrier 511 never seen" $(VERIF_BUILD)/cases/missing_phase.txt
	! $(PYTHON) scripts/decision_latency.py tests/cases/latency/unparsed_line.txt > $(VERIF_BUILD)/cases/unparsed_line.txt
	grep -q "^FAIL line 7 cannot be parsed" $(VERIF_BUILD)/cases/unparsed_line.txt
	! $(PYTHON) scripts/decision_latency.py tests/cases/latency/no_lines.txt > $(VERIF_BUILD)/cases/no_lines.txt
	grep -q "^FAIL no latency lines" $(VERIF_BUILD)/cases/no_lines.txt

four-state:
	mkdir -p $(VERIF_BUILD)/four_state
	iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s four_state_tb -o $(VERIF_BUILD)/four_state/bench.vvp \
	  tb/four_state_tb.sv $(FOUR_STATE_RTL) $(SIM_MODELS) > $(VERIF_BUILD)/four_state/build.log 2>&1 \
	  || { tail -n 20 $(VERIF_BUILD)/four_state/build.log; exit 1; }
	vvp -n $(VERIF_BUILD)/four_state/bench.vvp | tee $(VERIF_BUILD)/four_state.txt
	grep -q "^FOUR-STATE PASS$$" $(VERIF_BUILD)/four_state.txt

# A stand-in whose llr_last flop has no reset must fail on llr_last alone.
four-state-cases:
	mkdir -p $(VERIF_BUILD)/cases
	if $(MAKE) --no-print-directory four-state VERIF_BUILD=$(VERIF_BUILD)/cases \
	  FOUR_STATE_RTL=tests/cases/four_state/unreset_llr_last.sv > $(VERIF_BUILD)/cases/four_state.log 2>&1; then \
	  echo "the stand-in passed the four-state check"; exit 1; fi
	grep -q "^FOUR-STATE unknown llr_last " $(VERIF_BUILD)/cases/four_state.log
	test $$(grep -c "^FOUR-STATE unknown" $(VERIF_BUILD)/cases/four_state.log) -eq 1

# Sign-off from the committed files to GDS, then the project's own layout and
# simulation checks on the result; every check runs, and any failure fails the target.
OWN_CHECKS = manufacturability clock-skew clock-slew utilization ir-drop reset-crossing scan-shift latency four-state

# The layout checks read the wires extracted from the final layout.
signoff: $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/6_final.spef $(SRAM_ANTENNA_LEF)
	status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_THREADS) --record --out build/signoff/full || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check CHECK_SPEF=$(FLOW_BUILD)/6_final.spef || { echo "$$check FAILED"; status=1; }; \
	done; \
	exit $$status

# The checks that CI runs on every landing
ci:
	bash .ci/run

clean:
	rm -rf build/*
