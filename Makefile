THREADS ?= 8
DIE_SIZE ?= 2100
PLACE_DENSITY ?= 0.45
UTILIZATION_TARGET ?= 56
UTILIZATION_TOLERANCE ?= 2
DESIGN_JSON ?= design.json
BUILD_DIR ?= build/ttdbf
ECO_DIR ?= $(BUILD_DIR)/eco
TMPDIR ?= /tmp
# A level's own floorplan and placement steps, sourced by the base's scripts; the base has none.
FLOORPLAN_EXTRA ?=
PLACE_EXTRA ?=
# A level's own layer values for the global-route estimate (flow/parasitics.tcl), and its reports on the repaired
# global route; the base has neither.
LAYER_RC ?=
ROUTE_EXTRA ?=
# Set for a level whose closure moves a diode net's nearest loads rather than its far ones (flow/closure.tcl).
DIODE_FANOUT_SPLIT ?=
export THREADS DIE_SIZE PLACE_DENSITY UTILIZATION_TARGET UTILIZATION_TOLERANCE DESIGN_JSON BUILD_DIR TMPDIR \
  FLOORPLAN_EXTRA PLACE_EXTRA LAYER_RC ROUTE_EXTRA DIODE_FANOUT_SPLIT

OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)
YOSYS = yosys
RTL_FILES := $(shell jq -r '.files[]' $(DESIGN_JSON) 2>/dev/null)
FLOW_COMMON = flow/config.tcl flow/open.tcl constraints/ttdbf_func.sdc

.DELETE_ON_ERROR:
.PHONY: synth floorplan place cts route closure finish congestion lane-paths image layout-image eco-layout-image ci-flow check-floorplan check-floorplan-fault clean-flow

# FLOW STAGES
synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
place: $(BUILD_DIR)/3_place.odb
cts: $(BUILD_DIR)/4_cts.odb
route: $(BUILD_DIR)/5_route.odb
closure: $(BUILD_DIR)/5_closure.odb
finish: $(BUILD_DIR)/6_final.gds

$(BUILD_DIR)/1_synth.v: $(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl flow/abc.script flow/config.tcl
	mkdir -p $(BUILD_DIR)
	$(YOSYS) -q -l $(BUILD_DIR)/1_synth.log -c flow/synth.tcl

# The outline and density are make variables, so each stage also depends on a file that changes with them.
$(BUILD_DIR)/floorplan.settings $(BUILD_DIR)/place.settings: FORCE
	mkdir -p $(BUILD_DIR)
	echo "$(if $(findstring floorplan,$@),DIE_SIZE=$(DIE_SIZE),PLACE_DENSITY=$(PLACE_DENSITY))" | cmp -s - $@ || \
	  echo "$(if $(findstring floorplan,$@),DIE_SIZE=$(DIE_SIZE),PLACE_DENSITY=$(PLACE_DENSITY))" > $@
FORCE:

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/1_synth.v $(BUILD_DIR)/floorplan.settings flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl \
  $(FLOORPLAN_EXTRA) $(FLOW_COMMON)
	$(OPENROAD) -log $(BUILD_DIR)/2_floorplan.log flow/floorplan.tcl

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/2_floorplan.odb $(BUILD_DIR)/place.settings flow/place.tcl flow/guides.tcl flow/report.tcl flow/scan.tcl \
  $(PLACE_EXTRA) $(FLOW_COMMON)
	$(OPENROAD) -log $(BUILD_DIR)/3_place.log flow/place.tcl

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/3_place.odb flow/cts.tcl flow/sram_clock.tcl flow/report.tcl $(FLOW_COMMON)
	$(OPENROAD) -log $(BUILD_DIR)/4_cts.log flow/cts.tcl

$(BUILD_DIR)/5_route.odb: $(BUILD_DIR)/4_cts.odb flow/route.tcl flow/macro_diodes.tcl flow/parasitics.tcl flow/extract.tcl constraints/ttdbf_flow_hold.sdc flow/sram_clock.tcl flow/guides.tcl flow/report.tcl \
  $(LAYER_RC) $(ROUTE_EXTRA) $(FLOW_COMMON)
	$(OPENROAD) -log $(BUILD_DIR)/5_route.log flow/route.tcl

# Repair on the extracted wires, then route again, in three rounds: each round extracts what the one before routed.
# A round with nothing to repair writes its input unchanged.
CLOSURE_DEPS = flow/closure.tcl flow/macro_diodes.tcl flow/parasitics.tcl flow/extract.tcl flow/sram_clock.tcl constraints/ttdbf_flow_hold.sdc \
  flow/report.tcl $(LAYER_RC) $(FLOW_COMMON)
$(BUILD_DIR)/5_closure_1.odb: $(BUILD_DIR)/5_route.odb $(CLOSURE_DEPS)
	CLOSURE_INPUT=$< CLOSURE_NAME=5_closure_1 $(OPENROAD) -log $(BUILD_DIR)/5_closure_1.log flow/closure.tcl
# The derivative's first full pass stops after the first round (CLOSURE_ROUNDS=1), whose result goes on unchanged.
CLOSURE_ROUNDS ?= 3
ifeq ($(CLOSURE_ROUNDS),1)
$(BUILD_DIR)/5_closure.odb: $(BUILD_DIR)/5_closure_1.odb
	cp $< $@
else
$(BUILD_DIR)/5_closure_2.odb: $(BUILD_DIR)/5_closure_1.odb $(CLOSURE_DEPS)
	CLOSURE_INPUT=$< CLOSURE_NAME=5_closure_2 $(OPENROAD) -log $(BUILD_DIR)/5_closure_2.log flow/closure.tcl
$(BUILD_DIR)/5_closure.odb: $(BUILD_DIR)/5_closure_2.odb $(CLOSURE_DEPS)
	CLOSURE_INPUT=$< CLOSURE_NAME=5_closure $(OPENROAD) -log $(BUILD_DIR)/5_closure.log flow/closure.tcl
endif

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/5_closure.odb flow/finish.tcl $(FLOW_COMMON)
	$(OPENROAD) -log $(BUILD_DIR)/6_finish.log flow/finish.tcl

# GDS
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
LEF_FILES = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(MACROS:%=$(SRAM_DIR)/lef/%.lef)
GDS_FILES = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(MACROS:%=$(SRAM_DIR)/gds/%.gds)

$(BUILD_DIR)/klayout.lyt:
	mkdir -p $(BUILD_DIR)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $@ --lef-files $(LEF_FILES) --reference-dir $(BUILD_DIR) --map-files $(PLATFORM_DIR)/sg13g2.map

# The SRAM layouts hold empty bit-cell placeholders, which the merge must accept.
$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  klayout -zz -rd design_name=ttdbf -rd in_def=$(BUILD_DIR)/6_final.def -rd in_files="$(GDS_FILES)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(BUILD_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py

# HAND-OFF VIEWS
# Both revisions go through the same scripts, each from its own database folder and SDC, into that folder's views/.
# Each timing model is written in a session of its own corner.
.PHONY: views eco-views view-check eco-view-check view-check-fault
.SECONDEXPANSION:
VIEW_CORNERS = slow typ fast
VIEW_FILES = ttdbf.gds ttdbf.lef ttdbf.v ttdbf.sdc $(VIEW_CORNERS:%=ttdbf_%.spef) $(VIEW_CORNERS:%=ttdbf_%.lib)
VIEWS_DIR = $(BUILD_DIR)/views
view_sdc = $(if $(filter $(ECO_DIR),$(1)),$(ECO_SDC),constraints/ttdbf_func.sdc)
eco_view_files = $(VIEW_FILES:%=$(ECO_DIR)/views/%)

views: $(VIEW_FILES:%=$(VIEWS_DIR)/%)
eco-views: $$(eco_view_files)

%/views/ttdbf.sdc %/views/ttdbf.lef %/views/ttdbf.v %/views/ttdbf_slow.spef %/views/ttdbf_typ.spef \
  %/views/ttdbf_fast.spef: %/6_final.odb $$(call view_sdc,$$*) constraints/ttdbf_func.sdc flow/views.tcl flow/config.tcl
	mkdir -p $*/views
	VIEW_DB=$*/6_final.odb VIEW_SDC=$(call view_sdc,$*) VIEWS_DIR=$*/views $(OPENROAD) -log $*/views/views.log \
	  flow/views.tcl

define model_rule
%/views/ttdbf_$(1).lib: %/views/ttdbf.sdc %/views/ttdbf_$(1).spef flow/timing_model.tcl
	VIEW_DB=$$*/6_final.odb VIEWS_DIR=$$*/views VIEW_CORNER=$(1) $$(OPENROAD) -log $$*/views/ttdbf_$(1).log \
	  flow/timing_model.tcl
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call model_rule,$(corner))))

%/views/ttdbf.gds: %/6_final.gds
	mkdir -p $*/views
	cp $< $@

# The models against the routed database, port by port, and the LEF and SDC as handed over.
view_check = status=0; for corner in $(VIEW_CORNERS); do \
	  VIEW_DB=$(1)/6_final.odb VIEWS_DIR=$(2) VIEW_CORNER=$$corner $(OPENROAD) -log $(2)/check/$$corner.log \
	    flow/view_check.tcl || status=1; \
	done; exit $$status
view-check: views
	$(call view_check,$(BUILD_DIR),$(VIEWS_DIR))
eco-view-check: eco-views
	$(call view_check,$(ECO_DIR),$(ECO_DIR)/views)

# The check must fail on views with a pin and the TopMetal1 obstruction taken out of the LEF, an SDC that sources the
# sign-off procedures, and the fast model handed over as the slow one.
view-check-fault: views
	mkdir -p $(VIEWS_DIR)/fault/check
	cp $(VIEWS_DIR)/ttdbf.v $(VIEWS_DIR)/ttdbf_slow.spef $(VIEWS_DIR)/fault/
	cp $(VIEWS_DIR)/check/resolved.sdc $(VIEWS_DIR)/fault/check/
	awk '/^  PIN m_beam_tvalid$$/,/^  END m_beam_tvalid$$/ {next} /^  OBS/ {obstruction = 1} \
	  obstruction && /LAYER TopMetal1/ {getline; next} {print}' $(VIEWS_DIR)/ttdbf.lef > $(VIEWS_DIR)/fault/ttdbf.lef
	{ echo 'source /opt/signoff/sdc.tcl'; cat $(VIEWS_DIR)/ttdbf.sdc; } > $(VIEWS_DIR)/fault/ttdbf.sdc
	sed 's/ttdbf_fast/ttdbf_slow/' $(VIEWS_DIR)/ttdbf_fast.lib > $(VIEWS_DIR)/fault/ttdbf_slow.lib
	! VIEW_DB=$(BUILD_DIR)/6_final.odb VIEWS_DIR=$(VIEWS_DIR)/fault VIEW_CORNER=slow $(OPENROAD) \
	  -log $(VIEWS_DIR)/fault/check/slow.log flow/view_check.tcl
	for check in lef_pins lef_obstructions sdc_standalone model ports; do \
	  grep -q "^CHECK $$check FAIL" $(VIEWS_DIR)/fault/check/slow.log || { echo "$$check was not caught"; exit 1; }; \
	done

# CLOCK TREE REPORT
# One session per corner, so that no latency mixes two corners.
.PHONY: clock-report clock-report-fault
CLOCK_DB ?= $(BUILD_DIR)/4_cts.odb
clock-report: $(CLOCK_DB)
	status=0; for corner in slow typ fast; do \
	  CLOCK_DB=$(CLOCK_DB) CLOCK_CORNER=$$corner $(OPENROAD) -log $(basename $(CLOCK_DB))_clock_$$corner.log \
	    flow/clock_report.tcl || status=1; \
	done; exit $$status

# The report must fail on a copy whose SRAM clock pins hang on one register leaf net.
clock-report-fault: $(BUILD_DIR)/4_cts.odb
	mkdir -p $(BUILD_DIR)/fault
	$(OPENROAD) -log $(BUILD_DIR)/fault/break_clock.log flow/break_clock.tcl
	! CLOCK_DB=$(BUILD_DIR)/fault/4_cts.odb CLOCK_CORNER=slow $(OPENROAD) -log $(BUILD_DIR)/fault/clock_slow.log \
	  flow/clock_report.tcl
	for check in sram_offset_slow clock_fanout_slow; do \
	  grep -q "^CHECK $$check FAIL" $(BUILD_DIR)/fault/clock_slow.log || { echo "$$check was not caught"; exit 1; }; \
	done

# CHECKS
check-floorplan: $(BUILD_DIR)/3_place.odb
	$(OPENROAD) -log $(BUILD_DIR)/check_floorplan.log scripts/check_floorplan.tcl

# The check must fail on a copy with a turned macro, a cell in a keep-out, a lane register in the north band, a read
# register far from its pin, a pin on the wrong edge, a beam output register out of its corner, a cut chain, lane 0
# raised off the gap's height and a die 20 um wider than the outline.
check-floorplan-fault: $(BUILD_DIR)/3_place.odb
	mkdir -p $(BUILD_DIR)/fault
	$(OPENROAD) -log $(BUILD_DIR)/fault/break.log scripts/break_floorplan.tcl
	! CHECK_DB=$(BUILD_DIR)/fault/3_place.odb $(OPENROAD) -log $(BUILD_DIR)/fault/check.log scripts/check_floorplan.tcl
	for check in macro_orientation keep_out bands read_registers pin_sides beam_registers scan_chains lanes outline; do \
	  grep -q "^CHECK $$check FAIL" $(BUILD_DIR)/fault/check.log || { echo "$$check was not caught"; exit 1; }; \
	done

ci-flow: check-floorplan check-floorplan-fault antenna-gds-fault

# SCAN SHIFT
.PHONY: scan-shift scan-shift-fault
SCAN_DB ?= $(BUILD_DIR)/6_final.odb
SCAN_DIR ?= build/scan
scan-shift: $(SCAN_DB)
	SCAN_DB=$(SCAN_DB) SCAN_DIR=$(SCAN_DIR) scripts/scan_shift.sh

# The copy has chains 0 and 1 swapped, 2 floating, 3 cut, 4 one flop short, 5 with a scan enable held low and 6
# inverted. Each must be caught, and the untouched chain 7 must still pass.
scan-shift-fault: $(SCAN_DB)
	mkdir -p $(SCAN_DIR)/fault
	SCAN_DB=$(SCAN_DB) FAULT_DB=$(SCAN_DIR)/fault/broken.odb openroad -no_init -no_splash -exit -threads 2 \
	  -log $(SCAN_DIR)/fault/break.log scripts/break_scan.tcl
	! SCAN_DB=$(SCAN_DIR)/fault/broken.odb SCAN_DIR=$(SCAN_DIR)/fault scripts/scan_shift.sh > $(SCAN_DIR)/fault/scan_shift.log
	unchained=$$(sed -n 's/^BREAK unchained //p' $(SCAN_DIR)/fault/break.log); \
	for line in 'chain 0 ends on scan_out\[1\]' 'chain 1 ends on scan_out\[0\]' 'chain 2 is cut' 'chain 3 is cut' \
	  "$$unchained scan flops are in no chain"; do \
	  grep -q "^SCAN_SHIFT trace problem $$line" $(SCAN_DIR)/fault/scan_shift.log || { echo "trace missed: $$line"; exit 1; }; \
	done
	for chain in 0 1 2 3 5 6; do \
	  test $$(grep -c "^SCAN_SHIFT chain $$chain .* FAIL$$" $(SCAN_DIR)/fault/scan_shift.log) -eq 2 || { echo "simulation missed chain $$chain"; exit 1; }; \
	done
	test $$(grep -c "^SCAN_SHIFT chain 7 .* PASS$$" $(SCAN_DIR)/fault/scan_shift.log) -eq 2 || { echo "the untouched chain 7 failed"; exit 1; }

# GDS ANTENNA CHECK
# The antenna rules on the final GDS, with the macros' own metal and gates (scripts/antenna_gds.sh).
.PHONY: antenna-gds eco-antenna-gds antenna-gds-fault
ANTENNA_THREADS ?= 4
export ANTENNA_THREADS
antenna-gds: $(BUILD_DIR)/6_final.gds
	ANTENNA_GDS=$< ANTENNA_DB=$(BUILD_DIR)/6_final.odb ANTENNA_DIR=$(BUILD_DIR)/antenna_gds scripts/antenna_gds.sh
eco-antenna-gds: $(ECO_DIR)/6_final.gds
	ANTENNA_GDS=$< ANTENNA_DB=$(ECO_DIR)/6_final.odb ANTENNA_DIR=$(ECO_DIR)/antenna_gds scripts/antenna_gds.sh

# The check must fail on a small layout (scripts/antenna_fault_gds.py) on its two gates without a diode on Metal1,
# and must pass its gate whose diode joins on Metal1.
ANTENNA_FAULT_DIR = build/antenna_fault
antenna-gds-fault:
	mkdir -p $(ANTENNA_FAULT_DIR)
	python3 scripts/antenna_fault_gds.py $(ANTENNA_FAULT_DIR)/fault.gds
	! ANTENNA_GDS=$(ANTENNA_FAULT_DIR)/fault.gds ANTENNA_TOP=antenna_fault ANTENNA_DIR=$(ANTENNA_FAULT_DIR) \
	  scripts/antenna_gds.sh > $(ANTENNA_FAULT_DIR)/check.log
	grep -q '^ANTENNA_GDS gate antenna_fault 0.065 0.500 Ant.b Metal1 ratio 307.7 FAIL$$' $(ANTENNA_FAULT_DIR)/check.log
	grep -q '^ANTENNA_GDS gate antenna_fault 40.065 0.500 Ant.b Metal1 ratio 307.7 FAIL$$' $(ANTENNA_FAULT_DIR)/check.log
	! grep -q '^ANTENNA_GDS gate antenna_fault 20.065 ' $(ANTENNA_FAULT_DIR)/check.log
	grep -q '^ANTENNA_GDS gates_flagged 2 failed 2 ' $(ANTENNA_FAULT_DIR)/check.log

# CONGESTION
congestion: $(BUILD_DIR)/3_place.odb
	$(OPENROAD) -log $(BUILD_DIR)/3_congestion.log flow/congestion.tcl

# The lanes' request and read paths (flow/lane_paths.tcl) on the placement's estimate, and on the routed and final
# databases with their extracted wires; the route stage of a level with ROUTE_EXTRA reports them at global route.
lane-paths: $(BUILD_DIR)/3_place.odb $(BUILD_DIR)/5_route.odb $(BUILD_DIR)/5_closure.odb
	$(OPENROAD) -log $(BUILD_DIR)/3_place_lane_paths.log flow/lane_paths.tcl
	LANE_DB=$(BUILD_DIR)/5_route.odb LANE_SPEF=$(BUILD_DIR)/5_route_slow.spef \
	  $(OPENROAD) -log $(BUILD_DIR)/5_route_lane_paths.log flow/lane_paths.tcl
	spef=$(BUILD_DIR)/5_closure_slow.spef; test -f $$spef || spef=$(BUILD_DIR)/5_closure_1_slow.spef; \
	LANE_DB=$(BUILD_DIR)/5_closure.odb LANE_SPEF=$$spef \
	  $(OPENROAD) -log $(BUILD_DIR)/5_closure_lane_paths.log flow/lane_paths.tcl

# PICTURE
image: $(BUILD_DIR)/3_place.png
$(BUILD_DIR)/3_place.png: $(BUILD_DIR)/3_place.odb $(BUILD_DIR)/klayout.lyt flow/image.py
	klayout -zz -rd tech_file=$(BUILD_DIR)/klayout.lyt -rd def_file=$(BUILD_DIR)/3_place.def \
	  -rd image_file=$@ -r flow/image.py

# The routed picture of the README.
layout-image: $(BUILD_DIR)/6_final.png
$(BUILD_DIR)/6_final.png: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/klayout.lyt flow/layout_image.py
	klayout -zz -rd tech_file=$(BUILD_DIR)/klayout.lyt -rd def_file=$(BUILD_DIR)/6_final.def \
	  -rd layer_file=$(PLATFORM_DIR)/sg13g2.lyp -rd image_file=$@ -r flow/layout_image.py

# The I/O revision's routed picture.
eco-layout-image: $(ECO_DIR)/6_final.png
$(ECO_DIR)/6_final.png: $(ECO_DIR)/6_final.odb $(ECO_DIR)/klayout.lyt flow/layout_image.py
	klayout -zz -rd tech_file=$(ECO_DIR)/klayout.lyt -rd def_file=$(ECO_DIR)/6_final.def \
	  -rd layer_file=$(PLATFORM_DIR)/sg13g2.lyp -rd image_file=$@ -r flow/layout_image.py

clean-flow:
	rm -rf $(BUILD_DIR)

# MODEL AND BENCH
.PHONY: model-test tables-check cases bench early ci signoff
model-test:
	python3 -m unittest discover -s model

tables-check:
	python3 model/tables.py --check

cases:
	python3 tests/gen_cases.py

bench:
	signoff run signoff/ttdbf.toml --only lock,design,bench --out build/signoff/bench

# FOUR-STATE SIMULATION
.PHONY: fourstate
FOURSTATE_DIR ?= build/fourstate
fourstate:
	scripts/fourstate.sh . $(FOURSTATE_DIR)

# EARLY SIGN-OFF
early: $(BUILD_DIR)/3_place.odb
	signoff run signoff/ttdbf.toml --early $(BUILD_DIR)/3_place.odb --out build/signoff/early

# CONTINUOUS INTEGRATION
# The base's function, placement and checks, and beside them the two-lane derivative's function with the held testbench
# and its constraints on its synthesized netlist. The flow through placement in CI stays the base's.
.PHONY: ci-base ci-lanes2
ci: model-test tables-check
	$(MAKE) -j2 ci-base ci-lanes2

ci-base:
	signoff run signoff/ttdbf.toml --only lock,design,bench,mutants --out build/signoff/ci
	SKIP_CONGESTION=1 $(MAKE) place
	$(MAKE) early
	$(MAKE) ci-flow
	$(MAKE) fourstate

ci-lanes2:
	signoff run signoff/ttdbf_lanes2.toml --only lock,design,bench,mutants --out build/signoff/ci_lanes2
	$(MAKE) lanes2-early
	$(MAKE) mutant-proofs mutant-proofs-fault

# MUTANT SURVIVORS
# Each survivor of the mutation check is proven equal to the design at its unit's ports from reset, or stands in the
# pending list. The fault run holds mutants that the bench catches and survivors with a rule of the proof taken away,
# and each must come out not proven; a run without the pending list must fail on the listed survivor.
.PHONY: mutant-proofs mutant-proofs-fault
mutant-proofs:
	scripts/mutant_proofs.sh
mutant-proofs-fault:
	scripts/mutant_proofs.sh --fault; test $$? -eq 1
	MUTANT_PROOFS_PENDING=/dev/null scripts/mutant_proofs.sh > build/mutant_proofs/unlisted.log; test $$? -eq 1
	grep -q '^MUTANT_PROOFS FAIL .* not listed$$' build/mutant_proofs/unlisted.log

# FULL SIGN-OFF
# Every level, each with the sign-off command and the project's own checks: the base, its I/O revision and the two-lane
# derivative. The derivative has a folder of its own, so `make -k -j2 signoff` runs its chain beside the base's, and the
# I/O revision takes the base's slot once the base's final database exists. Two sign-offs beside the derivative's
# detailed route ran the 47 GB machine out of memory once, which -j3 would allow.
SIGNOFF_FLAGS ?=
.PHONY: signoff-base
signoff: signoff-base eco-signoff lanes2-signoff

signoff-base: finish views layout-image
	status=0; \
	signoff run signoff/ttdbf.toml $(SIGNOFF_FLAGS) --out build/signoff/ttdbf || status=1; \
	$(MAKE) clock-report CLOCK_DB=$(BUILD_DIR)/6_final.odb || status=1; \
	$(MAKE) clock-report-fault || status=1; \
	$(MAKE) scan-shift SCAN_DB=$(BUILD_DIR)/6_final.odb || status=1; \
	$(MAKE) scan-shift-fault SCAN_DB=$(BUILD_DIR)/6_final.odb || status=1; \
	$(MAKE) fourstate || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) check-floorplan-fault || status=1; \
	$(MAKE) view-check || status=1; \
	$(MAKE) view-check-fault || status=1; \
	$(MAKE) antenna-gds || status=1; \
	$(MAKE) antenna-gds-fault || status=1; \
	exit $$status

# I/O ECO REVISION
# The revision starts from the base's final database and has its own folder, so the base stays as make built it.
.PHONY: eco check-eco check-eco-fault eco-signoff
ECO_SDC = constraints/ttdbf_eco_func.sdc
eco: $(ECO_DIR)/6_final.gds

$(ECO_DIR)/5_route.odb: $(BUILD_DIR)/6_final.odb flow/eco_parasitics.tcl flow/eco.tcl flow/macro_diodes.tcl $(ECO_SDC) $(FLOW_COMMON)
	mkdir -p $(ECO_DIR)
	BASE_DIR=$(BUILD_DIR) BUILD_DIR=$(ECO_DIR) $(OPENROAD) -log $(ECO_DIR)/5_eco_parasitics.log flow/eco_parasitics.tcl
	BASE_DIR=$(BUILD_DIR) BUILD_DIR=$(ECO_DIR) $(OPENROAD) -log $(ECO_DIR)/5_eco.log flow/eco.tcl

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/5_route.odb flow/finish.tcl $(FLOW_COMMON)
	BUILD_DIR=$(ECO_DIR) $(OPENROAD) -log $(ECO_DIR)/6_finish.log flow/finish.tcl

$(ECO_DIR)/klayout.lyt:
	mkdir -p $(ECO_DIR)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $@ --lef-files $(LEF_FILES) --reference-dir $(ECO_DIR) --map-files $(PLATFORM_DIR)/sg13g2.map

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.odb $(ECO_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  klayout -zz -rd design_name=ttdbf -rd in_def=$(ECO_DIR)/6_final.def -rd in_files="$(GDS_FILES)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(ECO_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py

check-eco: $(ECO_DIR)/6_final.odb
	BASE_DB=$(BUILD_DIR)/6_final.odb CHECK_DB=$(ECO_DIR)/6_final.odb CHECK_SDC=$(ECO_SDC) \
	  $(OPENROAD) -log $(ECO_DIR)/check_eco.log scripts/check_eco.tcl

# The check must fail on a copy with a moved flop, a moved register-port pin, two beam pins swapped, 2% of the cells
# shifted by one site and an element budget of 3.8 ns.
check-eco-fault: $(ECO_DIR)/6_final.odb
	mkdir -p $(ECO_DIR)/fault
	sed 's/-max 3\.9 /-max 3.8 /' $(ECO_SDC) > $(ECO_DIR)/fault/ttdbf_eco_func.sdc
	grep -q -- '-max 3.8 ' $(ECO_DIR)/fault/ttdbf_eco_func.sdc
	CHECK_DB=$(ECO_DIR)/6_final.odb FAULT_DB=$(ECO_DIR)/fault/6_final.odb \
	  $(OPENROAD) -log $(ECO_DIR)/fault/break.log scripts/break_eco.tcl
	! BASE_DB=$(BUILD_DIR)/6_final.odb CHECK_DB=$(ECO_DIR)/fault/6_final.odb CHECK_SDC=$(ECO_DIR)/fault/ttdbf_eco_func.sdc \
	  $(OPENROAD) -log $(ECO_DIR)/fault/check.log scripts/check_eco.tcl
	for check in flops pins beam_pins budgets share; do \
	  grep -q "^CHECK $$check FAIL" $(ECO_DIR)/fault/check.log || { echo "$$check was not caught"; exit 1; }; \
	done

# The table of beam pin positions in doc/interface.rst.
.PHONY: pin-table
pin-table: $(BUILD_DIR)/6_final.odb $(ECO_DIR)/6_final.odb
	BASE_DB=$(BUILD_DIR)/6_final.odb ECO_DB=$(ECO_DIR)/6_final.odb PIN_TABLE=doc/beam_pins.rst \
	  $(OPENROAD) -log $(ECO_DIR)/pin_table.log scripts/pin_table.tcl

# Called by the full sign-off after the base.
eco-signoff: eco eco-views eco-layout-image
	status=0; \
	signoff run signoff/ttdbf_eco.toml -D base=$(BUILD_DIR) -D eco=$(ECO_DIR) $(SIGNOFF_FLAGS) --out build/signoff/ttdbf_eco || status=1; \
	$(MAKE) check-eco || status=1; \
	$(MAKE) check-eco-fault || status=1; \
	$(MAKE) eco-view-check || status=1; \
	$(MAKE) eco-antenna-gds || status=1; \
	exit $$status

# TWO-LANE DERIVATIVE
# ttdbf_lanes2 is the same RTL at READ_LANES = 2, through its own package file in its own design description. It goes
# through the base's stages and scripts in its own folder, with its own outline and thread count: lanes2-NAME makes the
# base's target NAME for it. The base's 8 threads and the derivative's 7 fit the machine's 15 cores side by side.
LANES2_DIR = build/ttdbf_lanes2
LANES2_DIE_SIZE ?= 2250
LANES2_THREADS ?= 7
# One closure round: lanes2_route_2 came out of detailed routing with setup met, and its one round (two detailed-routing
# passes) took 34 minutes.
LANES2_CLOSURE_ROUNDS ?= 1
LANES2_VARS = DESIGN_JSON=designs/ttdbf_lanes2.json BUILD_DIR=$(LANES2_DIR) DIE_SIZE=$(LANES2_DIE_SIZE) \
  THREADS=$(LANES2_THREADS) SCAN_DIR=$(LANES2_DIR)/scan FOURSTATE_DIR=$(LANES2_DIR)/fourstate \
  FLOORPLAN_EXTRA=flow/lanes2_floorplan.tcl LAYER_RC=flow/lanes2_layer_rc.tcl \
  ROUTE_EXTRA=flow/lanes2_route.tcl DIODE_FANOUT_SPLIT=1 CLOSURE_ROUNDS=$(LANES2_CLOSURE_ROUNDS)
.PHONY: lanes2-signoff lanes2-bench lanes2-early level-signoff
lanes2-%:
	$(MAKE) $* $(LANES2_VARS)

lanes2-signoff:
	$(MAKE) level-signoff LEVEL=ttdbf_lanes2 $(LANES2_VARS)

lanes2-bench:
	signoff run signoff/ttdbf_lanes2.toml --only lock,design,bench --out build/signoff/lanes2_bench

# Constraints and exceptions on the synthesized netlist, before scan flops and chains exist (see signoff/pending).
lanes2-early:
	$(MAKE) synth $(LANES2_VARS)
	signoff run signoff/ttdbf_lanes2.toml --early $(LANES2_DIR)/1_synth.v --out build/signoff/lanes2_early

# A multi-lane level's full sign-off with the base's project checks on the level's own folder, and the coverage of the
# lanes' meeting (review finding D1). The derivative has no I/O revision.
level-signoff: finish views layout-image
	test -n "$(LEVEL)" && test "$(BUILD_DIR)" != build/ttdbf
	status=0; \
	signoff run signoff/$(LEVEL).toml $(SIGNOFF_FLAGS) --out build/signoff/$(LEVEL) || status=1; \
	$(MAKE) clock-report CLOCK_DB=$(BUILD_DIR)/6_final.odb || status=1; \
	$(MAKE) clock-report-fault || status=1; \
	$(MAKE) scan-shift SCAN_DB=$(BUILD_DIR)/6_final.odb || status=1; \
	$(MAKE) scan-shift-fault SCAN_DB=$(BUILD_DIR)/6_final.odb || status=1; \
	$(MAKE) fourstate || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) check-floorplan-fault || status=1; \
	$(MAKE) view-check || status=1; \
	$(MAKE) view-check-fault || status=1; \
	$(MAKE) antenna-gds || status=1; \
	python3 scripts/lane_coverage.py build/signoff/$(LEVEL)/coverage || status=1; \
	$(MAKE) lane-coverage-fault || status=1; \
	exit $$status

# Review finding D1: the arbiter's not-granted branch and a lane's hold branch in the coverage of the held bench. The
# script must fail on the one-lane base's coverage, where no lane can lose the grant.
.PHONY: lane-coverage-fault
lane-coverage-fault:
	signoff run signoff/ttdbf.toml --only coverage --out build/signoff/lane_coverage_fault
	! python3 scripts/lane_coverage.py build/signoff/lane_coverage_fault/coverage > build/signoff/lane_coverage_fault/lanes.log
	grep -q "^LANE_COVERAGE FAIL the arbiter's not-granted branch is not reached" build/signoff/lane_coverage_fault/lanes.log
