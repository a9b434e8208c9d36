# SCUTUM-ATTN build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

export BUILD_DIR ?= build/flow
export FLOW_DIR := flow
export NUM_CORES ?= 6
export CORNERS ?= SS
export RTL_FILES ?= $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/*.sv))
export GLOBAL_PLACE_TIMING ?= 1

OPENROAD := QT_QPA_PLATFORM=offscreen timeout 3600 openroad -exit -no_init -threads $(NUM_CORES)
YOSYS := timeout 3600 yosys
LOGS := $(BUILD_DIR)/logs
CHECK := QT_QPA_PLATFORM=offscreen timeout 600 openroad -exit -no_init -threads $(NUM_CORES)

.PHONY: all flow synth scan floorplan pdn global_place place
.PHONY: ci checks check-outline check-vt check-floorplan check-scripts ci-flow early clean-flow

all: flow checks

# Stages
# Each stage reads the database of the one before and writes its own, so a
# change restarts the flow from the stage that it touches. Clock tree,
# routing and ECO stages follow placement as 7_cts, 8_route and 9_eco.
flow: place
synth: $(BUILD_DIR)/1_synth.v
scan: $(BUILD_DIR)/2_scan.odb
floorplan: $(BUILD_DIR)/3_floorplan.odb
pdn: $(BUILD_DIR)/4_pdn.odb
global_place: $(BUILD_DIR)/5_global_place.odb
place: $(BUILD_DIR)/6_place.odb

$(LOGS):
	mkdir -p $@

$(BUILD_DIR)/1_synth.v: $(RTL_FILES) flow/synth.tcl flow/platform.tcl | $(LOGS)
	$(YOSYS) -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	grep "Kept flops" $(LOGS)/1_synth.log

$(BUILD_DIR)/2_scan.odb: $(BUILD_DIR)/1_synth.v flow/scan.tcl flow/setup.tcl flow/platform.tcl | $(LOGS)
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(LOGS)/2_scan.log
	cat $(BUILD_DIR)/reports/synth_units.txt

$(BUILD_DIR)/3_floorplan.odb: $(BUILD_DIR)/2_scan.odb flow/floorplan.tcl flow/setup.tcl constraints/func.sdc | $(LOGS)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/3_floorplan.log
	cat $(BUILD_DIR)/reports/floorplan.txt

$(BUILD_DIR)/4_pdn.odb: $(BUILD_DIR)/3_floorplan.odb flow/pdn.tcl flow/setup.tcl | $(LOGS)
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/4_pdn.log

$(BUILD_DIR)/5_global_place.odb: $(BUILD_DIR)/4_pdn.odb flow/global_place.tcl flow/setup.tcl constraints/func.sdc | $(LOGS)
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOGS)/5_global_place.log

$(BUILD_DIR)/6_place.odb: $(BUILD_DIR)/5_global_place.odb flow/place.tcl flow/setup.tcl constraints/func.sdc | $(LOGS)
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/6_place.log
	head -12 $(BUILD_DIR)/reports/6_place_timing.txt

# Checks of the targets
checks: check-outline check-vt check-floorplan

check-outline: $(BUILD_DIR)/3_floorplan.odb
	ODB=$< $(CHECK) scripts/check_outline.tcl

check-vt: $(BUILD_DIR)/1_synth.v $(BUILD_DIR)/6_place.odb
	python3 scripts/check_vt_share.py $(BUILD_DIR)/1_synth.v
	python3 scripts/check_vt_share.py $(BUILD_DIR)/6_place.v

check-floorplan: $(BUILD_DIR)/6_place.odb
	ODB=$< $(CHECK) scripts/check_floorplan.tcl

# Show that every check script fails on a faulty input
# PLACED may name the global placement, so CI needs no detailed placement.
PLACED ?= $(BUILD_DIR)/6_place.odb
check-scripts: $(PLACED) | $(LOGS)
	mkdir -p $(BUILD_DIR)/bad
	ODB=$(PLACED) BAD=$(BUILD_DIR)/bad/floorplan.odb $(CHECK) tests/cases/bad_floorplan.tcl > $(LOGS)/bad_floorplan.log 2>&1
	! ODB=$(BUILD_DIR)/bad/floorplan.odb $(CHECK) scripts/check_outline.tcl > $(LOGS)/bad_outline.log 2>&1
	grep "FAIL outline" $(LOGS)/bad_outline.log
	! ODB=$(BUILD_DIR)/bad/floorplan.odb $(CHECK) scripts/check_floorplan.tcl > $(LOGS)/bad_check_floorplan.log 2>&1
	grep -E "FAIL (outline|scan flops|value SRAM pins|pin sides|layers in the design)" $(LOGS)/bad_check_floorplan.log
	test $$(grep -c -E "FAIL (outline|scan flops|value SRAM pins|pin sides|layers in the design)" $(LOGS)/bad_check_floorplan.log) -eq 5
	! python3 scripts/check_vt_share.py tests/cases/slvt_heavy.v > $(LOGS)/bad_vt.log 2>&1
	grep "FAIL SLVT" $(LOGS)/bad_vt.log
	@echo "check-scripts: every check failed on its faulty input"

# Test command
# Model tests, the bench with coverage and mutants, then the flow through
# global placement with its checks and the early sign-off run.
ci:
	python3 -m pytest -q tests/test_model.py
	signoff run signoff/scutum_attn.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci
	$(MAKE) ci-flow

# CI: synthesis through global placement
# The stages stop on a constraint that matches nothing, an unconstrained
# endpoint, an illegal macro or an unconnected supply. CI builds in its own
# folder and places without timing weights, to stay within its time.
CI_DIR := $(BUILD_DIR)/ci
ci-flow:
	$(MAKE) BUILD_DIR=$(CI_DIR) GLOBAL_PLACE_TIMING=0 $(CI_DIR)/5_global_place.odb
	python3 scripts/check_vt_share.py $(CI_DIR)/1_synth.v
	ODB=$(CI_DIR)/3_floorplan.odb $(CHECK) scripts/check_outline.tcl
	ODB=$(CI_DIR)/5_global_place.odb $(CHECK) scripts/check_floorplan.tcl
	$(MAKE) BUILD_DIR=$(CI_DIR) PLACED=$(CI_DIR)/5_global_place.odb check-scripts
	signoff run signoff/scutum_attn.toml --early $(CI_DIR)/5_global_place.odb --out $(CI_DIR)/early -j $(NUM_CORES)

# Constraints and taps in sign-off's early run
early: $(BUILD_DIR)/6_place.odb
	signoff run signoff/scutum_attn.toml --early $< --out $(BUILD_DIR)/early -j $(NUM_CORES)

clean-flow:
	rm -rf $(BUILD_DIR)
