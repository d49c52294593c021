# evm_slice implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
export BUILD_DIR ?= build/evm_slice
export DESIGN_JSON ?= design.json
export SDC_FUNC ?= constraints/func.sdc
export NUM_THREADS ?= 4
# Fixed outline height in um (a multiple of 2.16); empty sizes the outline from synthesis
export OUTLINE_H ?=
export LANES ?=
# 1 runs global placement in timing-driven mode
export GPL_TIMING_DRIVEN ?= 0

RTL := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
CONSTRAINTS := $(wildcard $(dir $(SDC_FUNC))*)
OPENROAD := openroad -no_init -no_splash -exit
FLOW_COMMON := flow/setup.tcl flow/common.tcl

# Each stage logs to BUILD_DIR and appends its wall time to BUILD_DIR/runtime.txt
define timed
	@mkdir -p $(BUILD_DIR)
	@start=$$(date +%s); \
	$(1) > $(BUILD_DIR)/$(2).log 2>&1 || { tail -30 $(BUILD_DIR)/$(2).log; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" | tee -a $(BUILD_DIR)/runtime.txt
endef

.PHONY: synth floorplan scan global place ci-place clean ci function early check-floorplan xcheck model-check cases picture FORCE

# Settings that change a stage's result without touching a file are kept in files of their own
$(BUILD_DIR)/lanes.setting $(BUILD_DIR)/outline.setting: FORCE
	@mkdir -p $(BUILD_DIR)
	@value='$(if $(findstring lanes,$@),$(LANES),$(OUTLINE_H))'; \
	[ -f $@ ] && [ "$$(cat $@)" = "$$value" ] || echo "$$value" > $@

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
scan: $(BUILD_DIR)/scan.odb
global: $(BUILD_DIR)/global.odb
place: $(BUILD_DIR)/placed.odb

$(BUILD_DIR)/synth.v: $(DESIGN_JSON) $(RTL) $(BUILD_DIR)/lanes.setting flow/setup.tcl flow/synth.tcl
	$(call timed,TMPDIR=/tmp yosys -c flow/synth.tcl,synth)

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/synth.v $(BUILD_DIR)/outline.setting $(FLOW_COMMON) flow/floorplan.tcl flow/macros.tcl flow/pdn.tcl flow/pins.tcl
	$(call timed,$(OPENROAD) flow/floorplan.tcl,floorplan)

$(BUILD_DIR)/scan.odb: $(BUILD_DIR)/floorplan.odb $(FLOW_COMMON) flow/scan.tcl
	$(call timed,$(OPENROAD) flow/scan.tcl,scan)

$(BUILD_DIR)/global.odb: $(BUILD_DIR)/scan.odb $(CONSTRAINTS) $(FLOW_COMMON) flow/global_place.tcl flow/stitch.tcl
	$(call timed,$(OPENROAD) flow/global_place.tcl,global_place)

$(BUILD_DIR)/placed.odb: $(BUILD_DIR)/global.odb $(CONSTRAINTS) $(FLOW_COMMON) flow/place.tcl
	$(call timed,$(OPENROAD) flow/place.tcl,place)

# CI: synthesis to global placement, then the checks that stop a landing
ci-place: $(BUILD_DIR)/global.odb $(FLOW_COMMON) flow/check_place.tcl
	$(call timed,$(OPENROAD) flow/check_place.tcl,check_place)

# Function: lock, design.json, the testbench on the RTL and the mutants
SIGNOFF_CONFIG := signoff/evm_slice.toml
CI_CHECKS ?= lock,design,bench,mutants
function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) -j $(NUM_THREADS) --out build/signoff/function

# Constraints and taps on the globally placed database
early: $(BUILD_DIR)/global.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/global.odb -j $(NUM_THREADS) --out build/signoff/early

# Floorplan and scan targets on the globally placed database
check-floorplan: $(BUILD_DIR)/global.odb
	ODB=$(BUILD_DIR)/global.odb STAGE=placed OUTLINE=$(BUILD_DIR)/outline.mk REPORT=$(BUILD_DIR)/check_floorplan.rpt \
	  $(OPENROAD) scripts/check_floorplan.tcl

# Four-state run: no control output unknown after reset
xcheck:
	tests/xcheck/run.sh

# Reference model self-check, and the cases it writes
model-check:
	python3 model/check_model.py

cases:
	python3 model/gen_cases.py

# Small layout picture of a database (default: the placed one)
PICTURE_ODB ?= $(BUILD_DIR)/placed.odb
picture:
	ODB=$(PICTURE_ODB) OUT=$(BUILD_DIR)/layout_dump.txt $(OPENROAD) scripts/layout_dump.tcl
	python3 scripts/layout_picture.py $(BUILD_DIR)/layout_dump.txt $(BUILD_DIR)/layout.png

# The landing checks
ci: model-check xcheck function ci-place early check-floorplan

clean:
	rm -rf $(BUILD_DIR)
