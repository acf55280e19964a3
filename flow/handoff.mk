# Mersey-NSD hand-off views for chip integration, from the routed database, with their
# read-back checks (included by the Makefile after flow/flow.mk)

HANDOFF = build/handoff
HANDOFF_DIR = $(HANDOFF)
HANDOFF_LEF = $(HANDOFF)/mersey_nsd.lef
HANDOFF_PINS = $(HANDOFF)/mersey_nsd_pins.tsv
HANDOFF_CASES = $(HANDOFF)/cases
# Two threads a session, so that make -j3 runs the three corners side by side on six
HANDOFF_THREADS ?= 2
HANDOFF_SESSION = $(OPENROAD) -threads $(HANDOFF_THREADS) -no_init -no_splash -exit
STA ?= sta
CHECK_STA = $(STA) -no_init -no_splash -exit
HANDOFF_DB = $(FLOW_BUILD)/6_final.odb

.PHONY: handoff handoff-check handoff-cases handoff-lef handoff-pins handoff-lef-check handoff-lef-cases \
  handoff-views handoff-sdc-check handoff-sdc-cases handoff-lib-check handoff-lib-cases \
  handoff-reference handoff-compare handoff-compare-cases

# Every view, then every read-back check
# The manufacturability report comes last: it fails while any exception stands.
handoff: handoff-lef handoff-pins handoff-views $(HANDOFF)/mersey_nsd.gds
	$(MAKE) handoff-check
	$(MAKE) handoff-insertion
	$(MAKE) $(HANDOFF)/manufacturability.rpt

handoff-check: handoff-lef-check handoff-compare handoff-sdc-check handoff-lib-check

handoff-cases: handoff-lef-cases handoff-compare-cases handoff-sdc-cases handoff-lib-cases handoff-insertion-cases

# GDS and the manufacturability report, as the flow and make manufacturability wrote them
$(HANDOFF)/mersey_nsd.gds: $(FLOW_BUILD)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/manufacturability.rpt: $(HANDOFF_DB) scripts/manufacturability.tcl
	mkdir -p $(@D)
	$(MAKE) manufacturability
	cp $(PHYS_REPORTS)/manufacturability.rpt $@

# LEF abstract and pin order
# The platform's technology LEF defines no OVERLAP layer, so the read-back reads a copy
# with one added. The check also reads the abstract against the unchanged file, as a
# chip flow without that layer would.
HANDOFF_TECH = $(HANDOFF_DIR)/sky130_fd_sc_hd_overlap.tlef

handoff-lef: $(HANDOFF_DB)
	mkdir -p $(HANDOFF_DIR)
	HANDOFF_LEF=$(HANDOFF_LEF) $(HANDOFF_SESSION) -log $(HANDOFF_DIR)/handoff_lef.log flow/handoff_lef.tcl

handoff-pins: $(HANDOFF_DB)
	mkdir -p $(HANDOFF_DIR)
	HANDOFF_PINS=$(HANDOFF_PINS) $(HANDOFF_SESSION) -log $(HANDOFF_DIR)/handoff_pins.log flow/handoff_pins.tcl

$(HANDOFF_TECH): $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
	mkdir -p $(@D)
	test $$(grep -c "^LAYER OVERLAP" $<) -eq 0
	awk '{print} /^END met5$$/ {print "\nLAYER OVERLAP\n  TYPE OVERLAP ;\nEND OVERLAP"}' $< > $@.tmp
	test $$(grep -c "^LAYER OVERLAP$$" $@.tmp) -eq 1
	mv $@.tmp $@

CHECK_HANDOFF = HANDOFF_TECH=$(HANDOFF_TECH) $(HANDOFF_SESSION)

handoff-lef-check: $(HANDOFF_TECH)
	HANDOFF_LEF=$(HANDOFF_LEF) HANDOFF_PINS=$(HANDOFF_PINS) $(CHECK_HANDOFF) \
	  -log $(HANDOFF_DIR)/handoff_lef_check.log scripts/check_handoff_lef.tcl

# Each bad copy of the LEF or table must fail the check on exactly the comparisons of
# the FAIL lines in its .expect file, and every line there must be part of a log line.
HANDOFF_BAD_CASES = moved_pin dropped_pin reserved_track met5_shape notch_obstruction obstruction_gap truncated \
  swapped_order

handoff-lef-cases: $(HANDOFF_TECH)
	mkdir -p $(HANDOFF_CASES)
	for case in $(HANDOFF_BAD_CASES); do \
	  expect=tests/cases/handoff_lef/$$case.expect; \
	  log=$(HANDOFF_CASES)/$$case.log; \
	  python3 tests/cases/handoff_lef/bad_handoff.py $$case $(HANDOFF_LEF) $(HANDOFF_PINS) $(HANDOFF_CASES) || exit 1; \
	  if HANDOFF_LEF=$(HANDOFF_CASES)/$$case.lef HANDOFF_PINS=$(HANDOFF_CASES)/$$case.tsv $(CHECK_HANDOFF) \
	    scripts/check_handoff_lef.tcl > $$log 2>&1; then echo "$$case passed the check"; exit 1; fi; \
	  diff <(grep "^FAIL" $$log | cut -d: -f1) <(grep "^FAIL" $$expect | cut -d: -f1) \
	    || { echo "$$case: other comparisons failed than expected"; exit 1; }; \
	  while IFS= read -r line; do \
	    grep -qF -- "$$line" $$log || { echo "$$case: not in the log: $$line"; exit 1; }; \
	  done < $$expect; \
	  echo "$$case rejected: $$(grep -m 1 "^FAIL" $$log)"; \
	done
	echo "handoff-lef-cases: every bad copy rejected as expected"

# Geometry against release 1.0
# Every release must drop into the chip in place of 1.0, so its LEF abstract and pin
# order are reduced to the rows of the committed reference table and compared with it
# (scripts/compare_handoff.py): outline, pins, supply straps and ring bars, and the
# obstructions with the reserved met4 tracks they leave open.
HANDOFF_RELEASE ?= 1.0
HANDOFF_REFERENCE ?= scripts/reference/handoff_$(HANDOFF_RELEASE).tsv
HANDOFF_COMPARE = python3 scripts/compare_handoff.py $(HANDOFF_REFERENCE)

handoff-compare:
	mkdir -p $(HANDOFF_DIR)
	set -o pipefail; $(HANDOFF_COMPARE) $(HANDOFF_LEF) $(HANDOFF_PINS) | tee $(HANDOFF_DIR)/handoff_compare.log

# The reference table, written from a release's routed database by the project's own
# writers into $(HANDOFF)/reference, never beside the database. The database, run and
# commit must be given; with RELEASE_HANDOFF, the folder of that release's hand-off
# views, the table is written only if their LEF and pin table reduce to the same rows.
#   make handoff-reference RELEASE_DB=<run>/flow/6_final.odb RELEASE_RUN=R28 \
#     RELEASE_COMMIT=a666273 RELEASE_HANDOFF=<run>/handoff
RELEASE_DB ?=
RELEASE_RUN ?=
RELEASE_COMMIT ?=
RELEASE_HANDOFF ?=

handoff-reference:
	@test -n "$(RELEASE_DB)" -a -n "$(RELEASE_RUN)" -a -n "$(RELEASE_COMMIT)" \
	  || { echo "handoff-reference: give RELEASE_DB, RELEASE_RUN and RELEASE_COMMIT"; exit 1; }
	python3 scripts/write_handoff_reference.py --db $(RELEASE_DB) --run $(RELEASE_RUN) --commit $(RELEASE_COMMIT) \
	  --release $(HANDOFF_RELEASE) --build $(HANDOFF)/reference --table $(HANDOFF_REFERENCE) \
	  --threads $(HANDOFF_THREADS) --openroad $(OPENROAD) \
	  $(if $(RELEASE_HANDOFF),--check-lef $(RELEASE_HANDOFF)/mersey_nsd.lef --check-pins $(RELEASE_HANDOFF)/mersey_nsd_pins.tsv)

# Each bad copy of the LEF or pin table must fail the comparison on exactly the
# comparisons of the FAIL lines in its .expect file, and every line there must be part
# of the log. tests/cases/handoff_compare/bad_copy.py makes its own cases and hands the
# others to tests/cases/handoff_lef/bad_handoff.py.
HANDOFF_COMPARE_CASES = moved_pin dropped_pin swapped_order dropped_bar reserved_track obstruction_gap \
  notch_obstruction met5_shape moved_notch truncated unread_line missing_pins
HANDOFF_COMPARE_DIR = $(HANDOFF_CASES)/compare

handoff-compare-cases:
	mkdir -p $(HANDOFF_COMPARE_DIR)
	for case in $(HANDOFF_COMPARE_CASES); do \
	  expect=tests/cases/handoff_compare/$$case.expect; \
	  log=$(HANDOFF_COMPARE_DIR)/$$case.log; \
	  python3 tests/cases/handoff_compare/bad_copy.py $$case $(HANDOFF_LEF) $(HANDOFF_PINS) $(HANDOFF_COMPARE_DIR) || exit 1; \
	  if $(HANDOFF_COMPARE) $(HANDOFF_COMPARE_DIR)/$$case.lef $(HANDOFF_COMPARE_DIR)/$$case.tsv > $$log 2>&1; then \
	    echo "$$case passed the comparison"; exit 1; fi; \
	  grep -q "^HANDOFF COMPARE FAIL$$" $$log || { echo "$$case: no verdict"; tail -n 5 $$log; exit 1; }; \
	  diff <(grep "^FAIL" $$log | cut -d: -f1) <(grep "^FAIL" $$expect | cut -d: -f1) \
	    || { echo "$$case: other comparisons failed than expected"; exit 1; }; \
	  while IFS= read -r line; do \
	    grep -qF -- "$$line" $$log || { echo "$$case: not in the log: $$line"; exit 1; }; \
	  done < $$expect; \
	  echo "$$case rejected: $$(grep "^FAIL" $$log | cut -d: -f1 | paste -sd, | sed 's/,/, /g')"; \
	done
	echo "handoff-compare-cases: every bad copy rejected as expected"

# Timing views
# Timing corners and the extraction corner of each
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
RC_ss_100C_1v60 = max
RC_tt_025C_1v80 = nom
RC_ff_n40C_1v95 = min
HANDOFF_MODES = func shift

HANDOFF_SPEFS = $(foreach rc,min nom max,$(HANDOFF)/mersey_nsd_$(rc).spef)
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/mersey_nsd_$(mode).sdc)
HANDOFF_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/mersey_nsd_$(corner).lib)
HANDOFF_NETLISTS = $(HANDOFF)/mersey_nsd.v $(HANDOFF)/mersey_nsd_pg.v
CORNER_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(corner) $(HANDOFF)/mersey_nsd_$(RC_$(corner)).spef)

handoff-views: $(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(HANDOFF_LIBS) $(HANDOFF_NETLISTS)

# Parasitics, one session per extraction corner

$(HANDOFF_SPEFS): $(HANDOFF)/mersey_nsd_%.spef: $(HANDOFF_DB) flow/extract.tcl
	mkdir -p $(HANDOFF)/logs
	FLOW_THREADS=$(HANDOFF_THREADS) EXTRACT_DB=$< EXTRACT_RULES=$(RCX_RULES).$*.calibre EXTRACT_SPEF=$@.tmp \
	  $(HANDOFF_SESSION) -log $(HANDOFF)/logs/extract_$*.log flow/extract.tcl > /dev/null
	mv $@.tmp $@

# Stand-alone constraints of each mode, read on all three corners
$(HANDOFF_SDCS): $(HANDOFF)/mersey_nsd_%.sdc: constraints/%.sdc constraints/mersey_nsd.sdc flow/handoff_sdc.tcl \
  $(HANDOFF_DB) $(HANDOFF_SPEFS)
	mkdir -p $(HANDOFF)/logs
	HANDOFF_MODE=$* HANDOFF_OUTPUT=$@.tmp HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEFS="$(CORNER_SPEFS)" \
	  HANDOFF_THREADS=$(HANDOFF_THREADS) $(HANDOFF_SESSION) -log $(HANDOFF)/logs/sdc_$*.log flow/handoff_sdc.tcl > /dev/null
	mv $@.tmp $@

# Liberty models, one session per corner
# The model's constraints are the func SDC without its driving cells (flow/handoff_lib.tcl).
MODEL_SDC = $(HANDOFF)/model/mersey_nsd_func_model.sdc

$(MODEL_SDC): $(HANDOFF)/mersey_nsd_func.sdc
	mkdir -p $(@D)
	grep -q '^set_driving_cell ' $<
	grep -v '^set_driving_cell ' $< > $@.tmp
	! grep -q 'set_driving_cell' $@.tmp
	mv $@.tmp $@

# Each model reads the wires of its own extraction corner.
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(HANDOFF)/mersey_nsd_$(corner).lib: $(HANDOFF)/mersey_nsd_$(RC_$(corner)).spef))

$(HANDOFF_LIBS): $(HANDOFF)/mersey_nsd_%.lib: $(MODEL_SDC) flow/handoff_lib.tcl $(HANDOFF_DB)
	mkdir -p $(HANDOFF)/logs
	HANDOFF_CORNER=$* HANDOFF_RC=$(RC_$*) HANDOFF_SPEF=$(HANDOFF)/mersey_nsd_$(RC_$*).spef HANDOFF_SDC=$(MODEL_SDC) \
	  HANDOFF_DB=$(HANDOFF_DB) HANDOFF_OUTPUT=$@.tmp HANDOFF_THREADS=$(HANDOFF_THREADS) \
	  $(HANDOFF_SESSION) -log $(HANDOFF)/logs/lib_$*.log flow/handoff_lib.tcl > /dev/null
	mv $@.tmp $@

# Netlists, as the final stage wrote them
$(HANDOFF)/mersey_nsd.v: $(FLOW_BUILD)/6_final.v
$(HANDOFF)/mersey_nsd_pg.v: $(FLOW_BUILD)/6_final_pg.v
$(HANDOFF_NETLISTS):
	mkdir -p $(@D)
	cp $< $@.tmp
	grep -q '^module mersey_nsd ' $@.tmp
	mv $@.tmp $@

# Read-back checks
# Each SDC on the netlist at one corner, each model with OpenSTA and Yosys
HANDOFF_CHECKS = $(HANDOFF)/checks
SDC_CHECK_CORNER ?= tt_025C_1v80
SDC_CHECK = CHECK_CORNER=$(SDC_CHECK_CORNER) CHECK_NETLIST=$(HANDOFF)/mersey_nsd.v $(CHECK_STA) scripts/check_handoff_sdc.tcl
LIB_CHECK = scripts/check_handoff_lib.sh

handoff-sdc-check: $(HANDOFF_SDCS) $(HANDOFF)/mersey_nsd.v
	mkdir -p $(HANDOFF_CHECKS)
	status=0; for mode in $(HANDOFF_MODES); do \
	  CHECK_SDC=$(HANDOFF)/mersey_nsd_$$mode.sdc $(SDC_CHECK) > $(HANDOFF_CHECKS)/sdc_$$mode.log 2>&1 || status=1; \
	  grep -q "^pass hand-off constraints" $(HANDOFF_CHECKS)/sdc_$$mode.log || status=1; \
	  grep -A 41 "^\(pass\|FAIL\) hand-off constraints" $(HANDOFF_CHECKS)/sdc_$$mode.log \
	    || { echo "FAIL $$mode: no verdict"; tail -n 5 $(HANDOFF_CHECKS)/sdc_$$mode.log; }; \
	done; exit $$status

handoff-lib-check: $(HANDOFF_LIBS) $(HANDOFF_NETLISTS)
	status=0; for corner in $(HANDOFF_CORNERS); do \
	  $(LIB_CHECK) $(HANDOFF)/mersey_nsd_$$corner.lib $(HANDOFF_NETLISTS) $(HANDOFF_CHECKS) || status=1; \
	done; exit $$status

# Bad inputs
# The func SDC with a constraint on a pin that does not exist, and with the sign-off
# installation's file sourced again, must both be rejected, each for its own reason.
handoff-sdc-cases: $(HANDOFF)/mersey_nsd_func.sdc $(HANDOFF)/mersey_nsd.v
	mkdir -p $(HANDOFF_CASES)
	for case in missing_pin sourced; do \
	  cat $(HANDOFF)/mersey_nsd_func.sdc tests/cases/handoff_sdc/$$case.sdc > $(HANDOFF_CASES)/$$case.sdc; \
	  if CHECK_SDC=$(HANDOFF_CASES)/$$case.sdc $(SDC_CHECK) > $(HANDOFF_CASES)/$$case.log 2>&1; then \
	    echo "$$case passed the hand-off constraint check"; exit 1; fi; \
	  grep -A 4 "^FAIL hand-off constraints" $(HANDOFF_CASES)/$$case.log || { echo "$$case gave no verdict"; exit 1; }; \
	done
	grep -q "pin 'u_request_sync.first_stage\$$_DFF_PN0_/D' not found" $(HANDOFF_CASES)/missing_pin.log
	grep -q "sources a file: source /opt/signoff/sdc.tcl" $(HANDOFF_CASES)/sourced.log
	grep -q "names /opt/signoff" $(HANDOFF_CASES)/sourced.log
	@echo "handoff-sdc-cases: both cases rejected"

# The typical model without llr_last must fail in both tools.
handoff-lib-cases: $(HANDOFF)/mersey_nsd_tt_025C_1v80.lib $(HANDOFF_NETLISTS)
	mkdir -p $(HANDOFF_CASES)
	python3 tests/cases/handoff_lib/drop_pin.py $< llr_last $(HANDOFF_CASES)/mersey_nsd_no_llr_last.lib
	if $(LIB_CHECK) $(HANDOFF_CASES)/mersey_nsd_no_llr_last.lib $(HANDOFF_NETLISTS) $(HANDOFF_CASES); then \
	  echo "the model without llr_last passed the hand-off model check"; exit 1; fi
	grep -q "netlist port llr_last is not a pin of the model" $(HANDOFF_CASES)/mersey_nsd_no_llr_last_sta.log
	grep -q "does not have a port named 'llr_last'" $(HANDOFF_CASES)/mersey_nsd_no_llr_last_yosys.log
	@echo "handoff-lib-cases: the model without llr_last is rejected by both tools"

# Clock insertion delays of the models beside release 1.0's (doc/integration.rst)
# scripts/reference/insertion_1.0.tsv was written by scripts/insertion_delays.py --write
# from run R28's hand-off models, the views of release 1.0 (make insertion-reference does
# the same from build/handoff).
INSERTION_REFERENCE = scripts/reference/insertion_1.0.tsv
RELEASE ?= 1.1.1
.PHONY: handoff-insertion handoff-insertion-cases insertion-reference
handoff-insertion: $(HANDOFF_LIBS)
	python3 scripts/insertion_delays.py --reference $(INSERTION_REFERENCE) $(RELEASE)=$(HANDOFF)

insertion-reference: $(HANDOFF_LIBS)
	python3 scripts/insertion_delays.py --write $(INSERTION_REFERENCE) 1.0 $(HANDOFF)

# A model whose clk pin has lost its max_clock_tree_path, and a reference table with a
# row cut short, must each stop the table.
handoff-insertion-cases: $(HANDOFF_LIBS)
	mkdir -p $(HANDOFF_CASES)/insertion
	for lib in $(HANDOFF_LIBS); do cp $$lib $(HANDOFF_CASES)/insertion/; done
	python3 tests/cases/handoff_lib/drop_arc.py $(HANDOFF)/mersey_nsd_ss_100C_1v60.lib clk max_clock_tree_path \
	  $(HANDOFF_CASES)/insertion/mersey_nsd_ss_100C_1v60.lib
	if python3 scripts/insertion_delays.py $(RELEASE)=$(HANDOFF_CASES)/insertion > $(HANDOFF_CASES)/insertion.log 2>&1; then \
	  echo "the model without clk's max_clock_tree_path gave a table"; exit 1; fi
	grep -q "clk has no max_clock_tree_path" $(HANDOFF_CASES)/insertion.log
	sed '$$s/\t[^\t]*$$//' $(INSERTION_REFERENCE) > $(HANDOFF_CASES)/insertion_short.tsv
	if python3 scripts/insertion_delays.py --reference $(HANDOFF_CASES)/insertion_short.tsv $(RELEASE)=$(HANDOFF) \
	  > $(HANDOFF_CASES)/insertion_short.log 2>&1; then echo "the short reference row was read"; exit 1; fi
	grep -q "unread line" $(HANDOFF_CASES)/insertion_short.log
	@echo "handoff-insertion-cases: both cases rejected"
