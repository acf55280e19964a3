# Mersey-NSD flow from synthesis to GDS (included by the Makefile)

PROJECT_ROOT ?= $(CURDIR)
FLOW_BUILD ?= build/flow
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
OPENROAD ?= openroad
FLOW_THREADS ?= 8
# Detailed routing is most of the flow's time and scales with threads; ROUTE_END_ITER
# bounds its search rounds (flow/route.tcl, 20 when empty).
ROUTE_THREADS ?= 10
ROUTE_END_ITER ?=

RTL_PACKAGES = rtl/nsd_pkg.sv rtl/nsd_schedule_pkg.sv
RTL_FILES ?= $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv)))

SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_LEF = $(SRAM_DIR)/lef/$(SRAM).lef
SRAM_KIT_LIB = $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib
SRAM_LIB = $(abspath $(FLOW_BUILD))/views/$(SRAM)_TT_1p8V_25C.lib
# Run-time LEF of the layout stages: the kit's view without the met3 strips along its
# pin edges, which its GDS does not have (flow/sram_lef.py).
SRAM_FLOW_LEF = $(abspath $(FLOW_BUILD))/views/$(SRAM)_flow.lef
# Fill rules of the final stage, set here because make expands a rule's prerequisites
# where the rule stands.
FILL_RULES = $(FLOW_BUILD)/views/fill.json

ORFS_WORK = $(abspath $(FLOW_BUILD))/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/sky130hd/mersey_nsd/base

CONSTRAINTS = $(wildcard constraints/*.sdc)

# Side of the die's bounding box in um. Release 1.0 fixed the outline at 3020 um, and
# every later netlist keeps it (and with it the notch, the macros and the pins); the
# floorplan stops when the side is not set.
FLOORPLAN_SIDE ?= 3020

export PROJECT_ROOT FLOW_BUILD FLOORPLAN_SIDE PDK_ROOT FLOW_HOME FLOW_THREADS SRAM SRAM_LEF SRAM_FLOW_LEF SRAM_LIB ROUTE_END_ITER

STAGE = $(OPENROAD) -threads $(FLOW_THREADS) -no_init -no_splash -exit

.DELETE_ON_ERROR:

.PHONY: synth floorplan pdn place cts clock-route grt route eco final spef gds views flow-ci flow-check flow-check-cases route-def-cases trunk-geometry-cases flow-clean

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
pdn: $(FLOW_BUILD)/3_pdn.odb
place: $(FLOW_BUILD)/4_place.odb
cts: $(FLOW_BUILD)/5_cts.odb
clock-route: $(FLOW_BUILD)/5_clock_route.odb
grt: $(FLOW_BUILD)/5_1_grt.odb
route: $(FLOW_BUILD)/5_route.odb
eco: $(FLOW_BUILD)/5_9_eco.odb
final: $(FLOW_BUILD)/6_final.odb
spef: $(FLOW_BUILD)/6_final.spef
gds: $(FLOW_BUILD)/6_final.gds

# Run-time SRAM Liberty
# The kit's view limits the address and mask pins to 0.04 ns, which no cell meets and
# which stops repair at the slow corner. The copy drops exactly those three limits, and
# the SDC holds the pins instead.
$(SRAM_LIB): $(SRAM_KIT_LIB)
	mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@.tmp
	test $$(( $$(grep -c 'max_transition *: *0\.04' $<) - $$(grep -c 'max_transition *: *0\.04' $@.tmp) )) -eq 3
	mv $@.tmp $@

$(SRAM_FLOW_LEF): $(SRAM_LEF) flow/sram_lef.py
	mkdir -p $(@D)
	python3 flow/sram_lef.py $< $@.tmp
	mv $@.tmp $@

# Synthesis
$(FLOW_BUILD)/1_synth.v: $(RTL_FILES) flow/config.mk flow/synth.tcl flow/abc_nf.script $(SRAM_LIB)
	mkdir -p $(FLOW_BUILD)/logs
	rm -rf $(ORFS_WORK)
	TMPDIR=/tmp $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	  WORK_HOME=$(ORFS_WORK) NUM_CORES=$(FLOW_THREADS) \
	  RTL_FILES="$(abspath $(RTL_FILES))" $(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/sky130hd/mersey_nsd/base/synth_stat.txt $(FLOW_BUILD)/logs/1_synth_stat.txt

# Own OpenROAD stages, each from the previous database
$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/1_synth.v flow/floorplan.tcl flow/scan.tcl flow/setup.tcl $(CONSTRAINTS) $(SRAM_FLOW_LEF)
	$(STAGE) -log $(FLOW_BUILD)/logs/2_floorplan.log flow/floorplan.tcl

$(FLOW_BUILD)/3_pdn.odb: $(FLOW_BUILD)/2_floorplan.odb flow/pdn.tcl flow/supply_check.tcl flow/setup.tcl
	$(STAGE) -log $(FLOW_BUILD)/logs/3_pdn.log flow/pdn.tcl

$(FLOW_BUILD)/4_place.odb: $(FLOW_BUILD)/3_pdn.odb flow/place.tcl flow/scan.tcl flow/setup.tcl $(CONSTRAINTS)
	$(STAGE) -log $(FLOW_BUILD)/logs/4_place.log flow/place.tcl
	$(STAGE) -log $(FLOW_BUILD)/logs/4_place_timing.log flow/report_timing.tcl

$(FLOW_BUILD)/5_cts.odb: $(FLOW_BUILD)/4_place.odb flow/cts.tcl flow/clock_tree.tcl flow/clock_nets.tcl flow/padding.tcl flow/setup.tcl $(CONSTRAINTS)
	$(STAGE) -log $(FLOW_BUILD)/logs/5_cts.log flow/cts.tcl

# Clock trunks routed and held ahead of the signals, from the nets named in
# clock_trunk_nets.txt when that file exists
$(FLOW_BUILD)/5_clock_route.odb: $(FLOW_BUILD)/5_cts.odb flow/clock_route.tcl flow/trunk_min_area.tcl flow/trunk_spacing.tcl flow/antenna_report.tcl flow/clock_trunk.tcl flow/clock_nets.tcl \
  flow/clock_tree.tcl flow/setup.tcl \
  $(wildcard $(FLOW_BUILD)/clock_trunk_nets.txt) $(wildcard flow/clock_leaf_offsets.tsv)
	$(STAGE) -log $(FLOW_BUILD)/logs/5_clock_route.log flow/clock_route.tcl

$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/5_clock_route.odb flow/grt.tcl flow/clock_trunk.tcl flow/clock_nets.tcl flow/padding.tcl $(CONSTRAINTS)
	$(STAGE) -log $(FLOW_BUILD)/logs/5_1_grt.log flow/grt.tcl

# Detailed routing runs in a session read from a DEF with the clock trunks held as
# special nets (flow/route.tcl); the routed DEF gets the trunks back as regular nets
# (flow/route_def.py) and becomes 5_route.odb (flow/route_import.tcl).
ROUTE_SCRIPTS = flow/route_export.tcl flow/route_def.py flow/route.tcl flow/route_import.tcl flow/padding.tcl flow/setup.tcl
$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/5_1_grt.odb $(ROUTE_SCRIPTS) $(SRAM_FLOW_LEF)
	$(STAGE) -log $(FLOW_BUILD)/logs/5_2_export.log flow/route_export.tcl
	python3 flow/route_def.py hold $(FLOW_BUILD)/5_2_grt.def $(FLOW_BUILD)/5_2_held.def \
	  $(FLOW_BUILD)/5_2_trunk_entries.txt $(FLOW_BUILD)/5_2_trunk_nets.txt
	FLOW_THREADS=$(ROUTE_THREADS) $(OPENROAD) -threads $(ROUTE_THREADS) -no_init -no_splash -exit \
	  -log $(FLOW_BUILD)/logs/5_route.log flow/route.tcl
	python3 flow/route_def.py splice $(FLOW_BUILD)/5_2_routed.def $(FLOW_BUILD)/5_2_trunk_entries.txt \
	  $(FLOW_BUILD)/5_2_spliced.def
	$(STAGE) -log $(FLOW_BUILD)/logs/5_3_import.log flow/route_import.tcl

# ECO rounds on the routed database
# Each round reads the routed parasitics of its input at the kit's max and min
# extraction rules, and the changed nets are routed again by the routing stage's scripts.
# The first round (5_4) also repairs every antenna net after its routing. Its new
# buffers were sized on estimated wires, and in run R22 some drove several times the
# load that routing gave them, so a second round (5_5) repairs on the routed wires again.
# Each round's own routing puts a few nets over a limit that the round read clean before
# it, so a third round (5_6) takes those (run R25: 66 slew pins to 38, 4 antenna nets
# to 3). A fourth round (5_7) in split mode (flow/eco_split.tcl) repairs nothing: it puts
# repeaters along the routed path of each net still near the slew limit and diodes
# beside the inputs of each net still over the antenna ratio, so that its routing
# touches only those nets. Since the split round repairs no timing, setup stands where
# the third round's routing left it (run R37: -0.020 ns on one endpoint), so a round in
# size mode (5_8, flow/eco_size.tcl) repairs setup and hold by sizing cells alone.
# The size round's repair_design may put in buffers of its own, whose nets no split
# round has read: in run R42 it put fanout2 (a buf_8) 460 um from its driver
# (eco_repeater_5_5_20183), the new net's route took 0.254 pF, its far end reached
# 0.766 ns at ss on the max extraction, and sign-off's electrical check failed at 0.75.
# So a last round (5_9) in split mode reads the size round's routing with the same
# 0.675 ns threshold; on R42's 5_8 database that finds this net and one other
# (_111880_/Y, 0.690 ns).
# $(call eco_round,input database,step,guides of the input,mode)
RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
ECO_SCRIPTS = flow/eco.tcl flow/eco_repair.tcl flow/eco_split.tcl flow/eco_size.tcl flow/route_split.py flow/antenna_report.tcl \
  flow/eco_round.sh flow/clock_trunk.tcl
define eco_round
$$(FLOW_BUILD)/$(1)_%.spef: $$(FLOW_BUILD)/$(1).odb flow/extract.tcl
	EXTRACT_DB=$$< EXTRACT_RULES=$$(RCX_RULES).$$*.calibre EXTRACT_SPEF=$$@.tmp \
	  $$(STAGE) -log $$(FLOW_BUILD)/logs/$(2)_extract_$$*.log flow/extract.tcl
	mv $$@.tmp $$@

$$(FLOW_BUILD)/$(2)_eco.odb: $$(FLOW_BUILD)/$(1).odb $$(FLOW_BUILD)/$(1)_max.spef $$(FLOW_BUILD)/$(1)_min.spef \
  $$(ECO_SCRIPTS) $$(ROUTE_SCRIPTS) $$(SRAM_FLOW_LEF) $$(CONSTRAINTS)
	ECO_MODE=$(4) OPENROAD=$$(OPENROAD) ROUTE_THREADS=$$(ROUTE_THREADS) bash flow/eco_round.sh $(1) $(2) $(3)
endef
$(eval $(call eco_round,5_route,5_4,5_2_route.guide,repair))
$(eval $(call eco_round,5_4_eco,5_5,5_4_route.guide,repair))
$(eval $(call eco_round,5_5_eco,5_6,5_5_route.guide,repair))
$(eval $(call eco_round,5_6_eco,5_7,5_6_route.guide,split))
$(eval $(call eco_round,5_7_eco,5_8,5_7_route.guide,size))
$(eval $(call eco_round,5_8_eco,5_9,5_8_route.guide,split))

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/5_9_eco.odb flow/final.tcl flow/trunk_spacing.tcl $(FILL_RULES)
	$(STAGE) -log $(FLOW_BUILD)/logs/6_final.log flow/final.tcl

$(FLOW_BUILD)/6_final.spef: $(FLOW_BUILD)/6_final.odb flow/extract.tcl
	$(STAGE) -log $(FLOW_BUILD)/logs/6_extract.log flow/extract.tcl

# GDS
# KLayout reads the LEF paths of its technology file relative to the DEF, so the copy
# is written beside the DEF; streamed from elsewhere the GDS would lose its vias.
PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
KLAYOUT_TECH = $(FLOW_BUILD)/klayout.lyt
SRAM_GDS = $(SRAM_DIR)/gds/$(SRAM).gds

# The platform's layer map names no fill purpose, so KLayout put the DEF's fill on
# layers of its own choosing (5/28 to 11/28 in run R07) and sign-off found no fill on
# the kit's fill layers. The copy maps each metal's fill to the kit's layer.
FILL_LAYERS = 'met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';
$(KLAYOUT_TECH): $(PLATFORM_DIR)/sky130hd.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@.tmp \
	  --lef-files $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEF) \
	  --reference-dir $(FLOW_BUILD)
	test $$(grep -c "layer_map('" $@.tmp) -eq 1
	sed -i "s|layer_map('|layer_map($(FILL_LAYERS)'|" $@.tmp
	test $$(grep -o "met[1-4].FILL : [0-9]*/28" $@.tmp | wc -l) -eq 4
	mv $@.tmp $@

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb $(KLAYOUT_TECH)
	klayout -zz -rd design_name=mersey_nsd -rd in_def=$(FLOW_BUILD)/6_final.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(SRAM_GDS)" -rd config_file= -rd seal_file= \
	  -rd out_file=$@.tmp.gds -rd tech_file=$(KLAYOUT_TECH) -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_BUILD)/logs/6_gds.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/logs/6_gds.log; exit 1; }
	! grep -i "warn.*via\|error" $(FLOW_BUILD)/logs/6_gds.log
	mv $@.tmp.gds $@

# Run-time copies of kit views
# Fill rules without met5, which belongs to the chip.
$(FILL_RULES): $(PLATFORM_DIR)/fill.json
	mkdir -p $(@D)
	python3 -c "import json,sys; rules=json.load(open(sys.argv[1])); \
	  del rules['layers']['met5']; json.dump(rules, open(sys.argv[2], 'w'), indent=2)" $< $@

# SRAM LEF with a gate area on every input, which the kit's view leaves out, so that
# sign-off's antenna check counts the macro's gates. It starts from the layout stages'
# copy, since sign-off compares the macro's LEF with the one the layout was made with.
SRAM_ANTENNA_LEF = $(FLOW_BUILD)/views/$(SRAM).lef
$(SRAM_ANTENNA_LEF): $(SRAM_FLOW_LEF)
	mkdir -p $(@D)
	awk '{print} /DIRECTION INPUT/{print "      ANTENNAGATEAREA 0.06 ;"}' $< > $@.tmp
	test $$(grep -c ANTENNAGATEAREA $@.tmp) -eq 59
	mv $@.tmp $@

views: $(FILL_RULES) $(SRAM_ANTENNA_LEF) $(KLAYOUT_TECH)

# Checks on the placed database: floorplan, scan and supplies, then each mode's constraints
FLOW_CHECKS = $(STAGE) -log $(FLOW_BUILD)/logs/check_floorplan.log scripts/check_floorplan.tcl && \
  for mode in func shift flow; do \
    CHECK_MODE=$$mode $(STAGE) -log $(FLOW_BUILD)/logs/check_constraints_$$mode.log flow/check_constraints.tcl || exit 1; \
  done

flow-ci: place
	$(FLOW_CHECKS)

flow-check:
	$(FLOW_CHECKS)

# Each check must reject its bad input from tests/cases.
flow-check-cases:
	$(STAGE) -log $(FLOW_BUILD)/logs/case_rotated_macro.log tests/cases/rotated_macro.tcl
	! CHECK_DB=$(FLOW_BUILD)/cases/rotated_macro.odb $(STAGE) -log $(FLOW_BUILD)/logs/check_rotated_macro.log \
	  scripts/check_floorplan.tcl
	grep -q "FAIL macro orientation" $(FLOW_BUILD)/logs/check_rotated_macro.log
	$(STAGE) -log $(FLOW_BUILD)/logs/case_moved_macro.log tests/cases/moved_macro.tcl
	! CHECK_DB=$(FLOW_BUILD)/cases/moved_macro.odb $(STAGE) -log $(FLOW_BUILD)/logs/check_moved_macro.log \
	  scripts/check_floorplan.tcl
	grep -q "FAIL released floorplan" $(FLOW_BUILD)/logs/check_moved_macro.log
	grep -q "macro u_chan1.u_mem at 130750 2278250 R270, released 130750 2271350 R270" \
	  $(FLOW_BUILD)/logs/check_moved_macro.log
	for case in unmatched_port missing_clock; do \
	  if CHECK_SDC=tests/cases/$$case.sdc $(STAGE) -log $(FLOW_BUILD)/logs/check_$$case.log \
	    flow/check_constraints.tcl; then echo "$$case passed the constraint check"; exit 1; fi; \
	done

# flow/route_def.py on small DEFs: a round trip, and two bad inputs that must stop it.
ROUTE_DEF_CASES = $(FLOW_BUILD)/cases/route_def
route-def-cases:
	mkdir -p $(ROUTE_DEF_CASES)
	python3 flow/route_def.py hold tests/cases/route_def/grt.def $(ROUTE_DEF_CASES)/held.def \
	  $(ROUTE_DEF_CASES)/entries.txt $(ROUTE_DEF_CASES)/names.txt
	grep -q "^    - clknet_1 ( u1 X ) ( u2 A ) + USE CLOCK$$" $(ROUTE_DEF_CASES)/held.def
	grep -q "^      NEW met3 220 + SHAPE COREWIRE ( 5110 350 ) ( 5110 650 ) ;$$" $(ROUTE_DEF_CASES)/held.def
	grep -q "^NETS 1 ;$$" $(ROUTE_DEF_CASES)/held.def
	test "$$(cat $(ROUTE_DEF_CASES)/names.txt)" = clknet_1
	python3 flow/route_def.py splice $(ROUTE_DEF_CASES)/held.def $(ROUTE_DEF_CASES)/entries.txt \
	  $(ROUTE_DEF_CASES)/spliced.def
	grep -q "^SPECIALNETS 1 ;$$" $(ROUTE_DEF_CASES)/spliced.def
	grep -A2 "^    - clknet_1 " $(ROUTE_DEF_CASES)/spliced.def | grep -q "ROUTED met3 ( 1000 500 ) ( 5000 500 )$$"
	grep -A2 "^    - clknet_1 " $(ROUTE_DEF_CASES)/spliced.def | grep -q "NEW met3 ( 5000 500 ) RECT ( 0 -150 220 150 ) ;"
	! python3 flow/route_def.py hold tests/cases/route_def/bad_count.def $(ROUTE_DEF_CASES)/bad.def \
	  $(ROUTE_DEF_CASES)/bad_entries.txt $(ROUTE_DEF_CASES)/bad_names.txt 2> $(ROUTE_DEF_CASES)/bad_count.log
	grep -q "NETS declares 3 entries, 2 read" $(ROUTE_DEF_CASES)/bad_count.log
	! python3 flow/route_def.py splice tests/cases/route_def/routed_unheld.def $(ROUTE_DEF_CASES)/entries.txt \
	  $(ROUTE_DEF_CASES)/bad_spliced.def 2> $(ROUTE_DEF_CASES)/unheld.log
	grep -q "1 held nets are not special any more, first clknet_1" $(ROUTE_DEF_CASES)/unheld.log
	@echo "route-def-cases: all cases behaved"

# The trunk stage's minimum-area patches and signal keep-outs on trunks built from the
# technology LEF alone: a patch that mends, a polygon that no patch can mend, keep-outs
# beside a lone wire and beside a neighbour, and a keep-out list that the block lacks.
TRUNK_GEOMETRY_CASES = $(FLOW_BUILD)/cases/trunk_geometry
trunk-geometry-cases:
	mkdir -p $(TRUNK_GEOMETRY_CASES)
	CASE_DIR=$(TRUNK_GEOMETRY_CASES) $(STAGE) -log $(TRUNK_GEOMETRY_CASES)/cases.log tests/cases/trunk_geometry/cases.tcl
	grep -q "^trunk geometry cases: all behaved$$" $(TRUNK_GEOMETRY_CASES)/cases.log

flow-clean:
	rm -rf $(FLOW_BUILD)

# Leave the including Makefile's first target as its default.
.DEFAULT_GOAL :=
