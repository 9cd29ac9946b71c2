THREADS ?= 8
DIE_SIZE ?= 2100
PLACE_DENSITY ?= 0.60
UTILIZATION_TARGET ?= 56
UTILIZATION_TOLERANCE ?= 2
DESIGN_JSON ?= design.json
BUILD_DIR ?= build/ttdbf
TMPDIR ?= /tmp
export THREADS DIE_SIZE PLACE_DENSITY UTILIZATION_TARGET UTILIZATION_TOLERANCE DESIGN_JSON BUILD_DIR TMPDIR

OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)
YOSYS = yosys
RTL_FILES := $(shell jq -r '.files[]' $(DESIGN_JSON) 2>/dev/null)
FLOW_COMMON = flow/config.tcl flow/open.tcl constraints/ttdbf_func.sdc

.DELETE_ON_ERROR:
.PHONY: synth floorplan place cts route finish congestion image ci-flow check-floorplan check-floorplan-fault clean-flow

# FLOW STAGES
synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
place: $(BUILD_DIR)/3_place.odb
cts: $(BUILD_DIR)/4_cts.odb
route: $(BUILD_DIR)/5_route.odb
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

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/1_synth.v $(BUILD_DIR)/floorplan.settings flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl $(FLOW_COMMON)
	$(OPENROAD) -log $(BUILD_DIR)/2_floorplan.log flow/floorplan.tcl

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/2_floorplan.odb $(BUILD_DIR)/place.settings flow/place.tcl flow/guides.tcl flow/report.tcl flow/scan.tcl $(FLOW_COMMON)
	$(OPENROAD) -log $(BUILD_DIR)/3_place.log flow/place.tcl

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/3_place.odb flow/cts.tcl $(FLOW_COMMON)
	$(OPENROAD) -log $(BUILD_DIR)/4_cts.log flow/cts.tcl

$(BUILD_DIR)/5_route.odb: $(BUILD_DIR)/4_cts.odb flow/route.tcl $(FLOW_COMMON)
	$(OPENROAD) -log $(BUILD_DIR)/5_route.log flow/route.tcl

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/5_route.odb flow/finish.tcl $(FLOW_COMMON)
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

# CHECKS
check-floorplan: $(BUILD_DIR)/3_place.odb
	$(OPENROAD) -log $(BUILD_DIR)/check_floorplan.log scripts/check_floorplan.tcl

# The check must fail on a copy with a turned macro, a cell in a keep-out, a pin on the wrong edge and a cut chain.
check-floorplan-fault: $(BUILD_DIR)/3_place.odb
	mkdir -p $(BUILD_DIR)/fault
	$(OPENROAD) -log $(BUILD_DIR)/fault/break.log scripts/break_floorplan.tcl
	! CHECK_DB=$(BUILD_DIR)/fault/3_place.odb $(OPENROAD) -log $(BUILD_DIR)/fault/check.log scripts/check_floorplan.tcl
	for check in macro_orientation keep_out pin_sides scan_chains; do \
	  grep -q "^CHECK $$check FAIL" $(BUILD_DIR)/fault/check.log || { echo "$$check was not caught"; exit 1; }; \
	done

ci-flow: check-floorplan check-floorplan-fault

# CONGESTION
congestion: $(BUILD_DIR)/3_place.odb
	$(OPENROAD) -log $(BUILD_DIR)/3_congestion.log flow/congestion.tcl

# PICTURE
image: $(BUILD_DIR)/3_place.png
$(BUILD_DIR)/3_place.png: $(BUILD_DIR)/3_place.odb $(BUILD_DIR)/klayout.lyt flow/image.py
	klayout -zz -rd tech_file=$(BUILD_DIR)/klayout.lyt -rd def_file=$(BUILD_DIR)/3_place.def \
	  -rd layer_file=$(PLATFORM_DIR)/sg13g2.lyp -rd image_file=$@ -r flow/image.py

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

# EARLY SIGN-OFF
early: $(BUILD_DIR)/3_place.odb
	signoff run signoff/ttdbf.toml --early $(BUILD_DIR)/3_place.odb --out build/signoff/early

# CONTINUOUS INTEGRATION
ci: model-test tables-check
	signoff run signoff/ttdbf.toml --only lock,design,bench,mutants --out build/signoff/ci
	SKIP_CONGESTION=1 $(MAKE) place
	$(MAKE) early
	$(MAKE) ci-flow

# FULL SIGN-OFF
signoff: finish
	signoff run signoff/ttdbf.toml --out build/signoff/ttdbf
