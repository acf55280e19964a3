# Mersey-NSD layout checks of the project's own: manufacturability, clock skew and slew,
# utilization, IR drop. Reports go to build/phys.

PHYS_REPORTS ?= build/phys
CHECK_DB ?= $(FLOW_BUILD)/6_final.odb
CHECK_SPEF ?=
CHECK_SPEF_PARTIAL ?=
CHECK_THREADS ?= 4
CHECK_CORNERS = slow typical fast
CHECK = CHECK_SPEF=$(CHECK_SPEF) CHECK_SPEF_PARTIAL=$(CHECK_SPEF_PARTIAL) $(OPENROAD) -threads $(CHECK_THREADS) -no_init -no_splash -exit
CASES = $(PHYS_REPORTS)/cases

# Bad inputs are written from the clock tree database.
CASE_DB ?= $(FLOW_BUILD)/5_cts.odb
MAKE_CASE = CASE_DB=$(CASE_DB) CASE_DIR=$(CASES) $(OPENROAD) -threads $(CHECK_THREADS) -no_init -no_splash -exit

.PHONY: manufacturability manufacturability-cases clock-skew clock-skew-cases clock-slew clock-slew-cases utilization \
  ir-drop ir-drop-cases reset-crossing reset-crossing-cases clock-leaf-spread clock-leaf-spread-cases clock-leaf-offsets clock-leaf-offsets-cases clock-power clock-power-cases

manufacturability:
	mkdir -p $(PHYS_REPORTS)
	REPORT_DIR=$(PHYS_REPORTS) CHECK_DB=$(CHECK_DB) $(CHECK) -log $(PHYS_REPORTS)/manufacturability.log \
	  scripts/manufacturability.tcl

# The moved cell, the wire on a reserved track and the met2 wires of a region net and of
# a trunk must all be listed, the via stack at that trunk's pin must not be, and an
# unrouted database must fail as not routed.
manufacturability-cases:
	mkdir -p $(CASES)
	$(MAKE_CASE) -log $(CASES)/manufacturability_case.log tests/cases/manufacturability/make_case.tcl
	if $(MAKE) --no-print-directory manufacturability PHYS_REPORTS=$(CASES)/bad \
	  CHECK_DB=$(CASES)/manufacturability.odb > /dev/null; then \
	  echo "the bad database passed the manufacturability report"; exit 1; fi
	while read -r expected; do \
	  grep -qF -- "$$expected" $(CASES)/bad/manufacturability.rpt || { echo "not listed: $$expected"; exit 1; }; \
	done < $(CASES)/manufacturability.expect
	test $$(grep -cF -- "$$(tail -n 1 $(CASES)/manufacturability.expect) " $(CASES)/bad/manufacturability.rpt) -eq 1
	if $(MAKE) --no-print-directory manufacturability PHYS_REPORTS=$(CASES)/unrouted \
	  CHECK_DB=$(CASE_DB) > /dev/null; then \
	  echo "the unrouted database passed the manufacturability report"; exit 1; fi
	grep -q "^clock trunks on met3 and met4 .*FAIL not routed$$" $(CASES)/unrouted/manufacturability.rpt
	echo "manufacturability cases fail as expected"

# One session per corner, each adding its row to the table
clock-skew:
	mkdir -p $(PHYS_REPORTS)
	rm -f $(PHYS_REPORTS)/clock_skew.rpt
	status=0; for corner in $(CHECK_CORNERS); do \
	  CORNER=$$corner REPORT_DIR=$(PHYS_REPORTS) CHECK_DB=$(CHECK_DB) $(CHECK) \
	    -log $(PHYS_REPORTS)/clock_skew_$$corner.log scripts/clock_skew.tcl > /dev/null || status=1; \
	done; cat $(PHYS_REPORTS)/clock_skew.rpt; exit $$status

# A cut leaf buffer must leave registers unclocked, and the placed database (no tree)
# must fail as such.
clock-skew-cases:
	mkdir -p $(CASES)
	$(MAKE_CASE) -log $(CASES)/clock_skew_case.log tests/cases/clock_skew/cut_buffer.tcl
	if CORNER=slow REPORT_DIR=$(CASES) CHECK_DB=$(CASES)/clock_skew.odb $(CHECK) -log $(CASES)/clock_skew_cut.log \
	  scripts/clock_skew.tcl > /dev/null; then \
	  echo "the cut tree passed the clock skew check"; exit 1; fi
	grep -q "^FAIL [0-9]* register clock pins on neither clk nor pclk" $(CASES)/clock_skew_cut.log
	if CORNER=slow REPORT_DIR=$(CASES) CHECK_DB=$(FLOW_BUILD)/4_place.odb $(CHECK) -log $(CASES)/clock_skew_place.log \
	  scripts/clock_skew.tcl > /dev/null; then echo "the placed database passed the clock skew check"; exit 1; fi
	grep -q "^FAIL no clock tree" $(CASES)/clock_skew_place.log
	echo "clock skew cases fail as expected"

clock-slew:
	mkdir -p $(PHYS_REPORTS)
	rm -f $(PHYS_REPORTS)/clock_slew.rpt
	status=0; for mode in func shift; do for corner in $(CHECK_CORNERS); do \
	  MODE=$$mode CORNER=$$corner REPORT_DIR=$(PHYS_REPORTS) CHECK_DB=$(CHECK_DB) $(CHECK) \
	    -log $(PHYS_REPORTS)/clock_slew_$${mode}_$$corner.log scripts/clock_slew.tcl > /dev/null || status=1; \
	done; done; cat $(PHYS_REPORTS)/clock_slew.rpt; exit $$status

# A leaf buffer turned into a clkbuf_1 must be listed over the limit.
clock-slew-cases:
	mkdir -p $(CASES)
	$(MAKE_CASE) -log $(CASES)/clock_slew_case.log tests/cases/clock_slew/weak_buffer.tcl
	if MODE=func CORNER=slow REPORT_DIR=$(CASES) CHECK_DB=$(CASES)/clock_slew.odb $(CHECK) \
	  -log $(CASES)/clock_slew_weak.log \
	  scripts/clock_slew.tcl > /dev/null; then \
	  echo "the weak buffer passed the clock slew check"; exit 1; fi
	grep -qF -f $(CASES)/clock_slew.expect $(CASES)/clock_slew_func_slow.txt
	echo "clock slew cases fail as expected"

# clk arrival at the leaf buffers' inputs at ss, against the trunk stage's limit
clock-leaf-spread:
	mkdir -p $(PHYS_REPORTS)
	rm -f $(PHYS_REPORTS)/clock_leaf_spread.rpt
	REPORT_DIR=$(PHYS_REPORTS) CHECK_DB=$(CHECK_DB) $(CHECK) -log $(PHYS_REPORTS)/clock_leaf_spread.log \
	  scripts/clock_leaf_spread.tcl > /dev/null; status=$$?; cat $(PHYS_REPORTS)/clock_leaf_spread.rpt; exit $$status

# Coupling offsets of the clock leaves for the trunk stage (flow/clock_route.tcl), from
# the trunk stage's and the routing stage's databases of one run: each leaf's latest
# sink at ss on the trunk stage's own extraction and on the nominal extraction of the
# routed database. OFFSETS_RUN names the run in the table's header.
OFFSETS_RUN ?= unnamed
clock-leaf-offsets: $(FLOW_BUILD)/5_route_nom.spef
	mkdir -p $(PHYS_REPORTS)
	LEAF_LATEST=$(PHYS_REPORTS)/leaf_latest_trunks.txt CHECK_DB=$(FLOW_BUILD)/5_clock_route.odb \
	  CHECK_SPEF=$(FLOW_BUILD)/5_clock_route_nom.spef CHECK_SPEF_PARTIAL=1 \
	  $(OPENROAD) -threads $(CHECK_THREADS) -no_init -no_splash -exit -log $(PHYS_REPORTS)/leaf_latest_trunks.log \
	  scripts/leaf_latest.tcl > /dev/null
	LEAF_LATEST=$(PHYS_REPORTS)/leaf_latest_routed.txt CHECK_DB=$(FLOW_BUILD)/5_route.odb \
	  CHECK_SPEF=$(FLOW_BUILD)/5_route_nom.spef \
	  $(OPENROAD) -threads $(CHECK_THREADS) -no_init -no_splash -exit -log $(PHYS_REPORTS)/leaf_latest_routed.log \
	  scripts/leaf_latest.tcl > /dev/null
	python3 scripts/clock_leaf_offsets.py $(PHYS_REPORTS)/leaf_latest_trunks.txt \
	  $(PHYS_REPORTS)/leaf_latest_routed.txt $(OFFSETS_RUN) > flow/clock_leaf_offsets.tsv.tmp
	mv flow/clock_leaf_offsets.tsv.tmp flow/clock_leaf_offsets.tsv

# The offsets of three leaves (0.9, 0.7 and 1.1 ns added: 0.0, -0.2 and +0.2 about the
# mean of 0.9), and two bad inputs that must stop the script: a leaf missing from one
# list and an arrival that is not a number.
OFFSETS_CASES = tests/cases/clock_leaf_offsets
clock-leaf-offsets-cases:
	mkdir -p $(CASES)
	python3 scripts/clock_leaf_offsets.py $(OFFSETS_CASES)/predicted.txt $(OFFSETS_CASES)/routed.txt case \
	  > $(CASES)/clock_leaf_offsets.tsv
	grep -q "^clk_leaf_1	0.0000$$" $(CASES)/clock_leaf_offsets.tsv
	grep -q "^clk_leaf_2	-0.2000$$" $(CASES)/clock_leaf_offsets.tsv
	grep -q "^clk_leaf_3	0.2000$$" $(CASES)/clock_leaf_offsets.tsv
	if python3 scripts/clock_leaf_offsets.py $(OFFSETS_CASES)/predicted.txt $(OFFSETS_CASES)/routed_short.txt case \
	  > /dev/null 2>&1; then echo "a missing leaf passed"; exit 1; fi
	if python3 scripts/clock_leaf_offsets.py $(OFFSETS_CASES)/predicted.txt $(OFFSETS_CASES)/routed_bad.txt case \
	  > /dev/null 2>&1; then echo "an unread arrival passed"; exit 1; fi
	@echo "clock-leaf-offsets-cases: all cases behaved"

# A region driver turned into a clkbuf_1 must put the spread over the limit.
clock-leaf-spread-cases:
	mkdir -p $(CASES)
	$(MAKE_CASE) -log $(CASES)/clock_leaf_spread_case.log tests/cases/clock_leaf_spread/weak_region.tcl
	if $(MAKE) --no-print-directory clock-leaf-spread PHYS_REPORTS=$(CASES)/leaf_spread \
	  CHECK_DB=$(CASES)/clock_leaf_spread.odb > /dev/null; then \
	  echo "the weak region driver passed the leaf spread check"; exit 1; fi
	grep -q "^FAIL spread [0-9.]* ns over 0.28 ns" $(CASES)/leaf_spread/clock_leaf_spread.log
	echo "clock leaf spread cases fail as expected"

# Clock power at tt with OpenSTA, each enable open as in a sign-off run's activity file
CLOCK_ACTIVITY ?= build/signoff/full/activity/activity.tcl

clock-power:
	mkdir -p $(PHYS_REPORTS)
	CLOCK_ACTIVITY=$(CLOCK_ACTIVITY) REPORT_DIR=$(PHYS_REPORTS) CHECK_DB=$(CHECK_DB) \
	  $(CHECK) -log $(PHYS_REPORTS)/clock_power.log scripts/clock_power.tcl

# A missing activity file must stop it.
clock-power-cases:
	mkdir -p $(CASES)
	if $(MAKE) --no-print-directory clock-power PHYS_REPORTS=$(CASES)/power CHECK_DB=$(CASE_DB) \
	  CLOCK_ACTIVITY=$(CASES)/missing_activity.tcl > /dev/null; then \
	  echo "the clock power ran without an activity file"; exit 1; fi
	grep -q "^FAIL no activity file" $(CASES)/power/clock_power.log
	echo "clock power cases fail as expected"

# Starting figure from the synthesized area, final one from 6_final.odb
utilization:
	mkdir -p $(PHYS_REPORTS)
	REPORT_DIR=$(PHYS_REPORTS) $(OPENROAD) -threads $(CHECK_THREADS) -no_init -no_splash -exit \
	  -log $(PHYS_REPORTS)/utilization.log scripts/utilization.tcl

# Static IR drop of the core grid, at the instance power of a sign-off run's power check
# The chip's met5 is taken to be laid as the sky130hd platform lays its own
# (platforms/sky130hd/pdn.tcl): horizontal straps 1.6 um wide and 27.2 um apart per
# net, VDD 13.6 um above the block's bottom edge and VSS half a pitch above VDD.
IR_POWER ?= build/signoff/full/power/instances.tsv
IR_MET5_PITCH ?= 27.2
IR_MET5_OFFSET ?= 13.6
IR_MET5_WIDTH ?= 1.6

ir-drop:
	mkdir -p $(PHYS_REPORTS)
	IR_POWER=$(IR_POWER) IR_MET5_PITCH=$(IR_MET5_PITCH) IR_MET5_OFFSET=$(IR_MET5_OFFSET) IR_MET5_WIDTH=$(IR_MET5_WIDTH) \
	  REPORT_DIR=$(PHYS_REPORTS) CHECK_DB=$(CHECK_DB) $(CHECK) -log $(PHYS_REPORTS)/ir_drop.log scripts/ir_drop.tcl

# VDD with every fourth strap column alone must fall apart, the workload's power times
# 60 must fail the block's 1% on a rail whose drop stays under 3%, and the placed database
# must not match the routed one's instance power.
ir-drop-cases:
	mkdir -p $(CASES)
	CASE_DB=$(CHECK_DB) CASE_DIR=$(CASES) $(OPENROAD) -threads $(CHECK_THREADS) -no_init -no_splash -exit \
	  -log $(CASES)/ir_drop_case.log tests/cases/ir_drop/thin_straps.tcl
	if $(MAKE) --no-print-directory ir-drop PHYS_REPORTS=$(CASES)/ir_thin CHECK_DB=$(CASES)/ir_drop_thin.odb > /dev/null; then \
	  echo "the thinned VDD grid passed the IR drop check"; exit 1; fi
	grep "^\[ERROR PSM-0069\] Check connectivity failed on VDD" $(CASES)/ir_thin/ir_drop.log
	awk 'BEGIN { FS = OFS = "\t" } NR > 1 { for (column = 3; column <= 6; column++) $$column *= 60 } { print }' \
	  $(IR_POWER) > $(CASES)/ir_power_x60.tsv
	if $(MAKE) --no-print-directory ir-drop PHYS_REPORTS=$(CASES)/ir_heavy IR_POWER=$(CASES)/ir_power_x60.tsv > /dev/null; then \
	  echo "60 times the power passed the IR drop check"; exit 1; fi
	awk '($$1 == "VDD" || $$1 == "VSS") && $$5 > 1.0 && $$5 < 3.0 && $$6 == 1.0 && $$NF == "FAIL" { found = 1 } END { exit !found }' \
	  $(CASES)/ir_heavy/ir_drop.rpt
	if $(MAKE) --no-print-directory ir-drop PHYS_REPORTS=$(CASES)/ir_place CHECK_DB=$(FLOW_BUILD)/4_place.odb > /dev/null; then \
	  echo "the placed database passed the IR drop check"; exit 1; fi
	grep "^FAIL [0-9]* instances differ" $(CASES)/ir_place/ir_drop.log
	echo "ir drop cases fail as expected"

# The core's synchronized reset may reach the pclk domain only at the data input of
# u_core_alive's first stage (sign-off's crossings check does not judge reset-domain
# crossings). The bad input moves the pready flop's reset onto it.
reset-crossing:
	mkdir -p $(PHYS_REPORTS)
	REPORT_DIR=$(PHYS_REPORTS) CHECK_DB=$(CHECK_DB) $(CHECK) -log $(PHYS_REPORTS)/reset_crossing.log scripts/reset_crossing.tcl

reset-crossing-cases:
	mkdir -p $(CASES)
	$(MAKE_CASE) -log $(CASES)/reset_crossing_case.log tests/cases/reset_crossing/reset_pin.tcl
	if $(MAKE) --no-print-directory reset-crossing PHYS_REPORTS=$(CASES)/reset_crossing \
	  CHECK_DB=$(CASES)/reset_crossing.odb > /dev/null; then \
	  echo "a pclk flop reset by the core reset passed the reset crossing check"; exit 1; fi
	grep -q '^FAIL pclk pins reached: .*u_apb_bridge.pready.*/RESET_B' $(CASES)/reset_crossing/reset_crossing.log
	echo "reset crossing cases fail as expected"

# Unit report: cells, area and power of each unit and each kind of cell, at synthesis
# (the flow's 1_synth.v) and in the final layout (UNIT_DB, with sign-off's per-instance
# power), by scripts/unit_report.py. It needs a second synthesis of the RTL with the
# units kept as modules and each $alu/$macc wrapped in one (scripts/unit_report_synth.tcl
# through ORFS, in UNIT_BUILD). Tables go to UNIT_BUILD/report; UNIT_RUN names the run
# in them.
UNIT_BUILD ?= build/unit_report
UNIT_DB ?= build/flow/6_final.odb
UNIT_POWER ?= build/signoff/full/power/instances.tsv
UNIT_SYNTH ?= $(patsubst %/6_final.odb,%/1_synth.v,$(UNIT_DB))
UNIT_SIGNOFF ?= $(patsubst %/power/instances.tsv,%/report.json,$(UNIT_POWER))
UNIT_LIMITS ?= signoff/mersey_nsd.limits.toml
UNIT_RUN ?= commit $(shell git rev-parse --short HEAD)
UNIT_REPORT ?= $(UNIT_BUILD)/report
UNIT_THREADS ?= 4
UNIT_HIER = $(UNIT_BUILD)/orfs/results/sky130hd/mersey_nsd/base/unit_report_flat.v
UNIT_SCRIPT = $(OPENROAD) -threads $(UNIT_THREADS) -python -no_splash -exit scripts/unit_report.py

.PHONY: unit-report unit-report-synth unit-report-yosys unit-report-cases

unit-report: $(UNIT_HIER)
	$(UNIT_SCRIPT) --db $(UNIT_DB) --power $(UNIT_POWER) --synth $(UNIT_SYNTH) --hier $(UNIT_HIER) \
	  --signoff $(UNIT_SIGNOFF) --limits $(UNIT_LIMITS) --run "$(UNIT_RUN)" --out $(UNIT_REPORT)

$(UNIT_HIER): $(RTL_FILES) flow/config.mk scripts/unit_report_synth.tcl
	$(MAKE) --no-print-directory unit-report-synth

# The second synthesis, through the flow's own make variables with FLOW_BUILD in UNIT_BUILD
unit-report-synth:
	$(MAKE) --no-print-directory FLOW_BUILD=$(UNIT_BUILD) FLOW_THREADS=$(UNIT_THREADS) unit-report-yosys

unit-report-yosys: $(SRAM_LIB)
	rm -rf $(ORFS_WORK)
	TMPDIR=/tmp $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	  WORK_HOME=$(ORFS_WORK) NUM_CORES=$(FLOW_THREADS) SYNTH_SCRIPT=$(abspath scripts/unit_report_synth.tcl) \
	  RTL_FILES="$(abspath $(RTL_FILES))" $(ORFS_RESULTS)/1_2_yosys.v

# A power table cut inside its last line, one cut after 700,000 lines, a netlist with a
# statement that is not Verilog and a missing database must each stop the report with
# its reason.
UNIT_CASES = $(UNIT_BUILD)/cases

unit-report-cases: $(UNIT_HIER)
	mkdir -p $(UNIT_CASES)
	head -c -40 $(UNIT_POWER) > $(UNIT_CASES)/truncated_instances.tsv
	if $(UNIT_SCRIPT) --db $(UNIT_DB) --power $(UNIT_CASES)/truncated_instances.tsv --synth $(UNIT_SYNTH) \
	  --hier $(UNIT_HIER) --signoff $(UNIT_SIGNOFF) --limits $(UNIT_LIMITS) --run case --out $(UNIT_CASES)/truncated \
	  > $(UNIT_CASES)/truncated.log 2>&1; then echo "the truncated power table passed"; exit 1; fi
	grep -q "unit report: FAIL .*truncated_instances.tsv:[0-9]*: line not terminated" $(UNIT_CASES)/truncated.log
	head -n 700000 $(UNIT_POWER) > $(UNIT_CASES)/short_instances.tsv
	if $(UNIT_SCRIPT) --db $(UNIT_DB) --power $(UNIT_CASES)/short_instances.tsv --synth $(UNIT_SYNTH) \
	  --hier $(UNIT_HIER) --signoff $(UNIT_SIGNOFF) --limits $(UNIT_LIMITS) --run case --out $(UNIT_CASES)/short \
	  > $(UNIT_CASES)/short.log 2>&1; then echo "the power table without its last rows passed"; exit 1; fi
	grep -q "unit report: FAIL .*short_instances.tsv: [0-9]* instances of the database have no power row" \
	  $(UNIT_CASES)/short.log
	sed '0,/^  sky130_fd_sc_hd__/s//  sky130_fd_sc_hd__nand2_1 = ;\n&/' $(UNIT_SYNTH) > $(UNIT_CASES)/bad_synth.v
	if $(UNIT_SCRIPT) --db $(UNIT_DB) --power $(UNIT_POWER) --synth $(UNIT_CASES)/bad_synth.v \
	  --hier $(UNIT_HIER) --signoff $(UNIT_SIGNOFF) --limits $(UNIT_LIMITS) --run case --out $(UNIT_CASES)/bad_synth \
	  > $(UNIT_CASES)/bad_synth.log 2>&1; then echo "the bad netlist passed"; exit 1; fi
	grep -q "unit report: FAIL .*bad_synth.v:[0-9]*: cannot parse" $(UNIT_CASES)/bad_synth.log
	if $(UNIT_SCRIPT) --db $(UNIT_CASES)/missing.odb --power $(UNIT_POWER) --synth $(UNIT_SYNTH) \
	  --hier $(UNIT_HIER) --signoff $(UNIT_SIGNOFF) --limits $(UNIT_LIMITS) --run case --out $(UNIT_CASES)/missing \
	  > $(UNIT_CASES)/missing.log 2>&1; then echo "a missing database passed"; exit 1; fi
	grep -q "unit report: FAIL cannot read .*missing.odb" $(UNIT_CASES)/missing.log
	cat $(UNIT_CASES)/truncated.log $(UNIT_CASES)/short.log $(UNIT_CASES)/bad_synth.log $(UNIT_CASES)/missing.log \
	  | grep "unit report: FAIL"
	echo "unit report cases fail as expected"

# Leave the including Makefile's first target as its default.
.DEFAULT_GOAL :=
