# SCUTUM-ATTN build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

export BUILD_DIR ?= build/flow
export FLOW_DIR := flow
export NUM_CORES ?= 8
export CORNERS ?= SS
export RTL_FILES ?= $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/*.sv))
CHECKS_DIR := build/checks
HANDOFF_DIR := handoff
PICTURE_DIR := runs
export GLOBAL_PLACE_TIMING ?= 1
export PYTHON_EXE ?= python3
# LANES for a trial synthesis; empty builds the RTL default
export SYNTH_LANES ?=
# Extra flags for the whole sign-off run, such as --record
SIGNOFF_FLAGS ?=

OPENROAD := QT_QPA_PLATFORM=offscreen timeout 3600 openroad -exit -no_init -threads $(NUM_CORES)
YOSYS := timeout 3600 yosys
LOGS := $(BUILD_DIR)/logs
CHECK := QT_QPA_PLATFORM=offscreen timeout 600 openroad -exit -no_init -threads $(NUM_CORES)

.PHONY: all flow synth scan floorplan pdn spares global_place place
.PHONY: stitch cts global_route route eco gds views picture final-report clock-tree-report
.PHONY: ci checks check-outline check-vt check-floorplan check-scripts ci-flow early clean-flow

all: flow checks

# Stages
# Each stage reads the database of the one before and writes its own, so a
# change restarts the flow from the stage that it touches. Scan stitching,
# clock tree and routing follow placement as 7_stitch to 10_route, and the
# routed block, after timing repair (eco), is saved as 6_final, the name that
# sign-off reads.
flow: gds
synth: $(BUILD_DIR)/1_synth.v
scan: $(BUILD_DIR)/2_scan.odb
floorplan: $(BUILD_DIR)/3_floorplan.odb
pdn: $(BUILD_DIR)/4_pdn.odb
spares: $(BUILD_DIR)/4_spares.odb
global_place: $(BUILD_DIR)/5_global_place.odb
place: $(BUILD_DIR)/6_place.odb
stitch: $(BUILD_DIR)/7_stitch.odb
cts: $(BUILD_DIR)/8_cts.odb
global_route: $(BUILD_DIR)/9_global_route.odb
route: $(BUILD_DIR)/10_route.odb
eco: $(BUILD_DIR)/6_final.odb
gds: $(BUILD_DIR)/6_final.gds

$(LOGS):
	mkdir -p $@

# Content stamps
# A stamp holds the checksums of a stage's own inputs and is rewritten only
# when they change, so a fresh checkout, which dates every file anew, reruns
# no stage whose inputs kept their content. Each stage also follows the
# database of the stage before it.
STAMPS := $(BUILD_DIR)/stamps
.PHONY: FORCE
FORCE:

define content_stamp
$(STAMPS)/$(1).md5: FORCE
	@mkdir -p $(STAMPS)
	@{ md5sum $(2); echo "settings $(3)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: inputs of $(1) changed"; fi
endef

SYNTH_INPUTS := $(RTL_FILES) flow/synth.tcl flow/platform.tcl
$(eval $(call content_stamp,synth,$(SYNTH_INPUTS),$(SYNTH_LANES)))
$(eval $(call content_stamp,scan,flow/scan.tcl flow/setup.tcl flow/platform.tcl,))
$(eval $(call content_stamp,floorplan,flow/floorplan.tcl flow/setup.tcl constraints/func.sdc,))
$(eval $(call content_stamp,pdn,flow/pdn.tcl flow/setup.tcl,))
$(eval $(call content_stamp,spares,flow/spares.tcl flow/spare_plan.json flow/setup.tcl constraints/func.sdc,))
$(eval $(call content_stamp,global_place,flow/global_place.tcl flow/setup.tcl constraints/func.sdc,$(GLOBAL_PLACE_TIMING)))
$(eval $(call content_stamp,place,flow/place.tcl flow/setup.tcl constraints/func.sdc,))
$(eval $(call content_stamp,stitch,flow/stitch.tcl flow/setup.tcl constraints/func.sdc,))
$(eval $(call content_stamp,cts,flow/cts.tcl flow/clock_plan.tcl flow/clock_balance.tcl flow/scan_order.tcl flow/setup.tcl constraints/func.sdc,))
$(eval $(call content_stamp,global_route,flow/global_route.tcl flow/setup.tcl constraints/func.sdc,))
$(eval $(call content_stamp,route,flow/route.tcl flow/setup.tcl,))
$(eval $(call content_stamp,eco,flow/eco.tcl flow/setup.tcl constraints/func.sdc,$(ECO_REPAIR)))
$(eval $(call content_stamp,gds,flow/gds.py,))

$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth.md5 | $(LOGS)
	$(YOSYS) -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	grep "Kept flops" $(LOGS)/1_synth.log

$(BUILD_DIR)/2_scan.odb: $(BUILD_DIR)/1_synth.v $(STAMPS)/scan.md5 | $(LOGS)
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(LOGS)/2_scan.log
	cat $(BUILD_DIR)/reports/synth_units.txt

$(BUILD_DIR)/3_floorplan.odb: $(BUILD_DIR)/2_scan.odb $(STAMPS)/floorplan.md5 | $(LOGS)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/3_floorplan.log
	cat $(BUILD_DIR)/reports/floorplan.txt

$(BUILD_DIR)/4_pdn.odb: $(BUILD_DIR)/3_floorplan.odb $(STAMPS)/pdn.md5 | $(LOGS)
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/4_pdn.log

$(BUILD_DIR)/4_spares.odb: $(BUILD_DIR)/4_pdn.odb $(STAMPS)/spares.md5 | $(LOGS)
	$(OPENROAD) flow/spares.tcl 2>&1 | tee $(LOGS)/4_spares.log
	cat $(BUILD_DIR)/reports/spares.txt

$(BUILD_DIR)/5_global_place.odb: $(BUILD_DIR)/4_spares.odb $(STAMPS)/global_place.md5 | $(LOGS)
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOGS)/5_global_place.log

$(BUILD_DIR)/6_place.odb: $(BUILD_DIR)/5_global_place.odb $(STAMPS)/place.md5 | $(LOGS)
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/6_place.log
	head -12 $(BUILD_DIR)/reports/6_place_timing.txt

# Stages after placement
# The clock tree and both routing stages load SS and FF, so that setup is
# repaired at SS and hold at FF. Detailed routing gets three hours.
BOTH_CORNERS := CORNERS="SS FF"
ROUTE_OPENROAD := QT_QPA_PLATFORM=offscreen timeout 10800 openroad -exit -no_init -threads $(NUM_CORES)

$(BUILD_DIR)/7_stitch.odb: $(BUILD_DIR)/6_place.odb $(STAMPS)/stitch.md5 | $(LOGS)
	$(OPENROAD) flow/stitch.tcl 2>&1 | tee $(LOGS)/7_stitch.log
	tail -17 $(BUILD_DIR)/reports/scan_chains_stitched.txt

$(BUILD_DIR)/8_cts.odb: $(BUILD_DIR)/7_stitch.odb $(STAMPS)/cts.md5 | $(LOGS)
	$(BOTH_CORNERS) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/8_cts.log
	head -9 $(BUILD_DIR)/reports/8_cts_timing.txt

$(BUILD_DIR)/9_global_route.odb: $(BUILD_DIR)/8_cts.odb $(STAMPS)/global_route.md5 | $(LOGS)
	$(BOTH_CORNERS) $(OPENROAD) flow/global_route.tcl 2>&1 | tee $(LOGS)/9_global_route.log
	head -9 $(BUILD_DIR)/reports/9_global_route_timing.txt

$(BUILD_DIR)/10_route.odb: $(BUILD_DIR)/9_global_route.odb $(STAMPS)/route.md5 | $(LOGS)
	$(ROUTE_OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/10_route.log

# ECO stage
# Timing repair on the routed block, with incremental routing of the nets
# that it touched. ECO_REPAIR = 0 copies the routed block unchanged.
ECO_REPAIR ?= 1
$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/10_route.odb $(STAMPS)/eco.md5 | $(LOGS)
	ECO_REPAIR=$(ECO_REPAIR) $(BOTH_CORNERS) $(ROUTE_OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/11_eco.log

# ECO stage on planted faults
# Copies of the routed block get a setup miss and a hold miss, which the stage
# must repair to a met slack, and four faults, each of which must stop the
# stage with its own message before it writes 6_final. The routed block and
# its SPEF are read where they stand, so no flow stage is built for them. Each
# run takes 4 threads and up to 16 GB: make -j2 check-eco NUM_CORES=4.
ECO_FROM ?= $(BUILD_DIR)
ECO_CHECK_DIR ?= build/ecodemo
ECO_AFTER_MET := ^eco after repair: worst setup [0-9.]+ ps, worst hold [0-9.]+ ps, worst hold with scan_en free [0-9.]+ ps$$
eco_stage = ECO_REPAIR=1 $(BOTH_CORNERS) BUILD_DIR=$(ECO_CHECK_DIR)/$(1) $(ROUTE_OPENROAD) flow/eco.tcl > $(ECO_CHECK_DIR)/$(1).log 2>&1
eco_copy = rm -rf $(ECO_CHECK_DIR)/$(2) && mkdir -p $(ECO_CHECK_DIR)/$(2) && cp $(ECO_CHECK_DIR)/$(1)/10_route.odb $(ECO_CHECK_DIR)/$(2)/

.PHONY: check-eco eco-plant-setup eco-plant-hold
.PHONY: eco-repair-setup eco-repair-hold eco-stop-marker eco-stop-move-locked eco-stop-worse-slack
.PHONY: eco-stop-new-failing
check-eco: eco-repair-hold eco-stop-move-locked eco-repair-setup eco-stop-marker eco-stop-worse-slack \
  eco-stop-new-failing
	@echo "check-eco: both planted misses were repaired, and every fault stopped the stage"

eco-plant-setup:
	rm -rf $(ECO_CHECK_DIR)/setup_plant
	mkdir -p $(ECO_CHECK_DIR)/setup_plant
	BUILD_DIR=$(ECO_CHECK_DIR)/setup_plant ODB=$(ECO_FROM)/10_route.odb SPEF=$(ECO_FROM)/10_route.spef CORNERS=SS \
	  $(CHECK) tests/cases/eco_plant.tcl > $(ECO_CHECK_DIR)/setup_plant.log 2>&1
	grep "eco_plant: .* worst setup after" $(ECO_CHECK_DIR)/setup_plant.log

eco-plant-hold:
	rm -rf $(ECO_CHECK_DIR)/hold_plant
	mkdir -p $(ECO_CHECK_DIR)/hold_plant
	BUILD_DIR=$(ECO_CHECK_DIR)/hold_plant ODB=$(ECO_FROM)/10_route.odb SPEF=$(ECO_FROM)/10_route.spef $(BOTH_CORNERS) \
	  $(CHECK) tests/cases/eco_hold_plant.tcl > $(ECO_CHECK_DIR)/hold_plant.log 2>&1
	grep "eco_hold_plant: .* worst hold after" $(ECO_CHECK_DIR)/hold_plant.log

# Repair the planted misses
eco-repair-setup: eco-plant-setup
	$(call eco_copy,setup_plant,setup)
	$(call eco_stage,setup)
	grep -E "^eco before repair: worst setup -" $(ECO_CHECK_DIR)/setup.log
	grep -E "$(ECO_AFTER_MET)" $(ECO_CHECK_DIR)/setup.log
	test -e $(ECO_CHECK_DIR)/setup/6_final.odb

eco-repair-hold: eco-plant-hold
	$(call eco_copy,hold_plant,hold)
	$(call eco_stage,hold)
	grep -E "^eco before repair: .* worst hold -" $(ECO_CHECK_DIR)/hold.log
	grep -E "$(ECO_AFTER_MET)" $(ECO_CHECK_DIR)/hold.log
	test -e $(ECO_CHECK_DIR)/hold/6_final.odb

# Stop on each fault
eco-stop-marker: eco-plant-hold
	$(call eco_copy,hold_plant,marker)
	! ECO_TEST_FAULT=marker $(call eco_stage,marker)
	grep -E "eco: detailed routing left [1-9][0-9]* markers" $(ECO_CHECK_DIR)/marker.log
	test ! -e $(ECO_CHECK_DIR)/marker/6_final.odb

eco-stop-move-locked: eco-plant-setup
	$(call eco_copy,setup_plant,move_locked)
	! ECO_TEST_FAULT=move_locked $(call eco_stage,move_locked)
	grep -E "eco: locked cell .* moved" $(ECO_CHECK_DIR)/move_locked.log
	test ! -e $(ECO_CHECK_DIR)/move_locked/6_final.odb

eco-stop-worse-slack: eco-plant-hold
	$(call eco_copy,hold_plant,worse_slack)
	! ECO_TEST_FAULT=worse_slack $(call eco_stage,worse_slack)
	grep -E "eco: worst setup fell from" $(ECO_CHECK_DIR)/worse_slack.log
	test ! -e $(ECO_CHECK_DIR)/worse_slack/6_final.odb

# The stop must come from the endpoint count alone, with no worst slack or
# TNS figure worse than before repair.
eco-stop-new-failing: eco-plant-setup
	$(call eco_copy,setup_plant,new_failing)
	! ECO_TEST_FAULT=new_failing $(call eco_stage,new_failing)
	grep -E "^eco: failing setup endpoints rose from [0-9]+ to [0-9]+ \(func SS\)$$" $(ECO_CHECK_DIR)/new_failing.log
	! grep -E "^eco: (worst|total negative) " $(ECO_CHECK_DIR)/new_failing.log
	test ! -e $(ECO_CHECK_DIR)/new_failing/6_final.odb

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb $(STAMPS)/gds.md5 | $(LOGS)
	timeout 1800 $(PYTHON_EXE) flow/gds.py 2>&1 | tee $(LOGS)/11_gds.log

# Hand-off views
# GDS, LEF, netlist, SDC, SPEF and timing reports at SS, TT and FF, and the
# early and late Liberty models of the mode func at SS and FF, one corner and
# mode a session, into $(BUILD_DIR)/views. The func session of a corner writes
# its SPEF, which the later sessions read. The model session writes the
# nominal model, and the ports session times the ports flat and writes both
# models from it. Old models are removed first, so that the folder holds only
# the four that this run wrote.
VIEWS := $(BUILD_DIR)/views
MODEL_VIEWS := $(foreach corner,SS FF,$(foreach side,early late,scutum_attn_$(corner)_$(side).lib))
HANDOFF_VIEWS := scutum_attn.lef $(MODEL_VIEWS)
$(eval $(call content_stamp,views,flow/views.tcl flow/setup.tcl scripts/port_paths.tcl scripts/liberty_model.py constraints/func.sdc constraints/shift.sdc,))
views: $(VIEWS)/views.done
$(VIEWS)/views.done: $(BUILD_DIR)/6_final.gds $(STAMPS)/views.md5 | $(LOGS)
	for corner in SS TT FF; do \
	  for mode in func shift; do \
	    MODE=$$mode CORNERS=$$corner $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/12_views_$${mode}_$$corner.log; \
	  done; \
	done
	rm -f $(VIEWS)/*.lib
	for corner in SS FF; do \
	  for mode in model ports; do \
	    MODE=$$mode CORNERS=$$corner $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/12_views_$${mode}_$$corner.log; \
	  done; \
	done
	cp $(BUILD_DIR)/6_final.gds $(VIEWS)/scutum_attn.gds
	ls -l $(VIEWS)
	touch $@

# Copy the built LEF and Liberty views and the list of spare cells into
# handoff/, which keeps them under version control; the views must be newer
# than the routed database. A
# Liberty file in handoff/ that is no longer built is removed.
.PHONY: handoff check-liberty check-lef
handoff:
	for view in $(HANDOFF_VIEWS); do \
	  test $(VIEWS)/$$view -nt $(BUILD_DIR)/6_final.odb || { echo "handoff: $(VIEWS)/$$view is missing or older than the database"; exit 1; }; \
	done
	mkdir -p $(HANDOFF_DIR)
	for view in $(HANDOFF_VIEWS); do \
	  cp $(VIEWS)/$$view $(HANDOFF_DIR)/$$view; \
	done
	for old in $(filter-out $(addprefix $(HANDOFF_DIR)/,$(MODEL_VIEWS)),$(wildcard $(HANDOFF_DIR)/*.lib)); do \
	  rm -v $$old; \
	done
	cp $(BUILD_DIR)/reports/spare_plan.tsv $(HANDOFF_DIR)/scutum_attn_spares.tsv
	git status --short $(HANDOFF_DIR)

# Liberty models against flat timing
# Each corner is timed flat in a session of its own from the views' SPEF, and
# both of its models are compared with it. The check must then fail on a copy
# of the late SS model with one setup value moved by 40 ps, and on a copy of
# the early SS model with the earliest out_valid rise moved 30 ps later, and
# the models' constraints must refuse a copy of constraints/func.sdc without
# the case analysis on scan_en that they leave out.
LIBERTY_DIR := $(BUILD_DIR)/checks/liberty
FLAT := QT_QPA_PLATFORM=offscreen timeout 1800 openroad -exit -no_init -threads $(NUM_CORES)
check-liberty: | $(LOGS)
	mkdir -p $(LIBERTY_DIR)
	status=0; \
	for corner in SS FF; do \
	  CORNERS=$$corner OUT_DIR=$(LIBERTY_DIR) $(FLAT) scripts/check_liberty.tcl > $(LOGS)/check_liberty_flat_$$corner.log 2>&1 \
	    || { tail -5 $(LOGS)/check_liberty_flat_$$corner.log; echo "FAIL flat timing at $$corner did not run"; status=1; continue; }; \
	  for side in late early; do \
	    python3 scripts/liberty_model.py check $(VIEWS)/scutum_attn_$${corner}_$$side.lib $(LIBERTY_DIR)/ports_$$corner.json \
	      --model $$side > $(LIBERTY_DIR)/check_$${corner}_$$side.log 2>&1 || status=1; \
	    grep -E "^(FAIL|check_liberty|  )" $(LIBERTY_DIR)/check_$${corner}_$$side.log || true; \
	  done; \
	done; \
	test $$status -eq 0
	python3 tests/cases/bad_liberty.py $(VIEWS)/scutum_attn_SS_late.lib $(LIBERTY_DIR)/altered_SS_late.lib kv_valid setup_rising rise 40
	! python3 scripts/liberty_model.py check $(LIBERTY_DIR)/altered_SS_late.lib $(LIBERTY_DIR)/ports_SS.json --model late \
	  > $(LIBERTY_DIR)/altered_SS_late.log 2>&1
	grep "^FAIL kv_valid setup core_clk" $(LIBERTY_DIR)/altered_SS_late.log
	python3 tests/cases/bad_liberty.py $(VIEWS)/scutum_attn_SS_early.lib $(LIBERTY_DIR)/altered_SS_early.lib out_valid rising_edge rise 30
	! python3 scripts/liberty_model.py check $(LIBERTY_DIR)/altered_SS_early.lib $(LIBERTY_DIR)/ports_SS.json --model early \
	  > $(LIBERTY_DIR)/altered_SS_early.log 2>&1
	grep "^FAIL out_valid clock-to-output core_clk" $(LIBERTY_DIR)/altered_SS_early.log
	! OUT=$(LIBERTY_DIR)/bad_constraints $(FLAT) tests/cases/bad_model_constraints.tcl > $(LIBERTY_DIR)/bad_constraints.log 2>&1
	grep "read_model_constraints: 1 set_driving_cell lines and 0 case analyses on scan_en" $(LIBERTY_DIR)/bad_constraints.log
	@echo "check-liberty: the early and late models agree with flat timing at SS and FF, and both altered copies and the constraints without the case analysis on scan_en failed"

# Abstract against the pin plan and the top's supply straps
# The check must then fail on a copy of the LEF with out_valid moved to the
# west edge.
LEF_DIR := $(BUILD_DIR)/checks/lef
check-lef:
	mkdir -p $(LEF_DIR)
	python3 scripts/check_lef.py $(VIEWS)/scutum_attn.lef signoff/scutum_attn.power.toml
	python3 tests/cases/bad_lef.py $(VIEWS)/scutum_attn.lef $(LEF_DIR)/moved_pin.lef out_valid west
	! python3 scripts/check_lef.py $(LEF_DIR)/moved_pin.lef signoff/scutum_attn.power.toml > $(LEF_DIR)/moved_pin.log 2>&1
	grep "^FAIL pin out_valid" $(LEF_DIR)/moved_pin.log
	@echo "check-lef: the abstract passed, and the copy with a moved pin failed"

# Pictures of the routed block for the README (runs/layout.png) and of its
# floorplan with the cells coloured by unit (runs/floorplan.png)
picture: $(BUILD_DIR)/6_final.odb flow/picture.tcl flow/floorplan_picture.py
	PICTURE_DIR=$(PICTURE_DIR) $(CHECK) flow/picture.tcl

# Routed timing and clock tree figures at SS and FF, one corner a session
final-report: $(BUILD_DIR)/6_final.odb flow/final_report.tcl | $(LOGS)
	for corner in SS FF; do \
	  CORNERS=$$corner $(OPENROAD) flow/final_report.tcl 2>&1 | tee $(LOGS)/6_final_report_$$corner.log; \
	  head -9 $(BUILD_DIR)/reports/6_final_timing_$$corner.txt; \
	done

# The routed block is timed from the views' SPEF of each corner, so make
# views first; the report stops where that file is missing or older than the
# database.
CLOCK_TREE_ODB ?= $(BUILD_DIR)/6_final.odb
# The last run must fail, on a copy of the SS parasitics in which one port
# register's clock leaf is 200 times as resistive.
CLOCK_BAD_DIR := $(BUILD_DIR)/checks/clock_bad
clock-tree-report: $(CLOCK_TREE_ODB) | $(LOGS)
	for corner in SS TT FF; do \
	  CORNERS=$$corner ODB=$(CLOCK_TREE_ODB) $(CHECK) scripts/clock_tree_report.tcl 2>&1 | tee $(LOGS)/clock_tree_$$corner.log; \
	done
	mkdir -p $(CLOCK_BAD_DIR)
	python3 tests/cases/bad_clock_spef.py $(dir $(CLOCK_TREE_ODB))views/scutum_attn_SS.spef $(CLOCK_BAD_DIR)/bad_SS.spef 'u_kv_ingress/input_data[9]' 200
	! CORNERS=SS ODB=$(CLOCK_TREE_ODB) SPEF=$(CLOCK_BAD_DIR)/bad_SS.spef BUILD_DIR=$(CLOCK_BAD_DIR) $(CHECK) scripts/clock_tree_report.tcl > $(CLOCK_BAD_DIR)/bad.log 2>&1
	grep "FAIL port registers of core_clk" $(CLOCK_BAD_DIR)/bad.log
	@echo "clock-tree-report: the slowed port register failed"

# Worst paths of the routed block from the views' SPEF (after make views):
# setup and the ports of each edge at SS in func, the paths from scan_en at
# SS and FF in shift, and hold at FF in both modes
.PHONY: worst-paths
WORST_PATHS_DIR ?= $(BUILD_DIR)/reports
WORST_PATHS_SESSIONS := SS:func SS:shift FF:func FF:shift
worst-paths: $(BUILD_DIR)/6_final.odb
	mkdir -p $(WORST_PATHS_DIR)
	rm -f $(WORST_PATHS_DIR)/worst_paths.txt
	for session in $(WORST_PATHS_SESSIONS); do \
	  CORNERS=$${session%:*} MODE=$${session#*:} OUT=$(WORST_PATHS_DIR) $(CHECK) scripts/worst_paths.tcl \
	    > $(WORST_PATHS_DIR)/worst_paths_$${session/:/_}.log 2>&1 || { tail -5 $(WORST_PATHS_DIR)/worst_paths_$${session/:/_}.log; exit 1; }; \
	done
	{ echo "Worst paths of $(BUILD_DIR)/6_final.odb, written by make worst-paths (scripts/worst_paths.tcl)"; echo; \
	  for session in $(WORST_PATHS_SESSIONS); do cat $(WORST_PATHS_DIR)/worst_paths_$${session/:/_}.txt; done; } \
	  > $(WORST_PATHS_DIR)/worst_paths.txt
	cat $(WORST_PATHS_DIR)/worst_paths.txt

# Hold misses by cause, before and after the clock tree step's hold repair,
# in both modes at SS and FF, one corner a session
# The last run must fail, in shift at FF with scan_en held at 1 and the kit's
# clock gate views, which pass no rising edge to the gated registers while
# scan_en is high.
.PHONY: hold-report
HOLD_BAD_DIR := $(BUILD_DIR)/checks/hold_kit_gates
hold-report: $(BUILD_DIR)/8_cts.odb
	for stage in 8_cts_tree 8_cts; do \
	  for mode in func shift; do \
	    for corner in SS FF; do \
	      ODB=$(BUILD_DIR)/$$stage.odb MODE=$$mode CORNERS=$$corner BUILD_DIR=$(BUILD_DIR)/hold/$$stage \
	        $(CHECK) scripts/hold_report.tcl 2>&1 | tail -1; \
	    done; \
	  done; \
	done
	mkdir -p $(HOLD_BAD_DIR)
	! ODB=$(BUILD_DIR)/8_cts_tree.odb MODE=shift CORNERS=FF SCAN_EN_HIGH=1 KIT_CLOCK_GATES=1 BUILD_DIR=$(HOLD_BAD_DIR) \
	  $(CHECK) scripts/hold_report.tcl > $(HOLD_BAD_DIR)/kit_gates.log 2>&1
	grep "^FAIL .* register clock pins have no clock arrival in shift_scan_en_high at FF" $(HOLD_BAD_DIR)/kit_gates.log
	@echo "hold-report: every register was clocked, and the kit's clock gate views failed"

# Hold at the global routes against extraction
# Hold slack by endpoint, as global routing's hold repair sees it (scan_en
# released), at the global routes and from the routed block's SPEF. The
# global routing stage runs again from 8_cts.odb in a folder of its own,
# since only its own session holds its routes, and its database must equal
# the one in BUILD_DIR. Each extracted corner takes a session of its own. The
# databases are read where they stand, so no flow stage is built for them.
# The summary must then fail on a copy of one file with an unreadable line.
HOLD_ESTIMATE_DIR ?= $(BUILD_DIR)/hold/estimate
HOLD_STAGE_DIR := $(HOLD_ESTIMATE_DIR)/global_route
.PHONY: hold-estimate
hold-estimate:
	rm -rf $(HOLD_STAGE_DIR) $(HOLD_ESTIMATE_DIR)/{global_route,extracted}_{FF,SS}.txt
	mkdir -p $(HOLD_STAGE_DIR)
	ln -s $(abspath $(BUILD_DIR)/8_cts.odb) $(HOLD_STAGE_DIR)/8_cts.odb
	$(BOTH_CORNERS) BUILD_DIR=$(HOLD_STAGE_DIR) OUT=$(HOLD_ESTIMATE_DIR) $(OPENROAD) scripts/route_estimate.tcl \
	  > $(HOLD_ESTIMATE_DIR)/global_route.log 2>&1 || { tail -5 $(HOLD_ESTIMATE_DIR)/global_route.log; exit 1; }
	grep "^route_estimate: " $(HOLD_ESTIMATE_DIR)/global_route.log
	cmp $(HOLD_STAGE_DIR)/9_global_route.odb $(BUILD_DIR)/9_global_route.odb \
	  || { echo "FAIL hold-estimate: the global routing stage did not repeat $(BUILD_DIR)/9_global_route.odb"; exit 1; }
	for corner in FF SS; do \
	  CORNERS=$$corner ODB=$(BUILD_DIR)/10_route.odb SPEF=$(BUILD_DIR)/10_route.spef OUT=$(HOLD_ESTIMATE_DIR) \
	    BUILD_DIR=$(HOLD_ESTIMATE_DIR) $(CHECK) scripts/route_estimate.tcl > $(HOLD_ESTIMATE_DIR)/extracted_$$corner.log 2>&1 \
	    || { tail -5 $(HOLD_ESTIMATE_DIR)/extracted_$$corner.log; exit 1; }; \
	  grep "^route_estimate: " $(HOLD_ESTIMATE_DIR)/extracted_$$corner.log; \
	done
	python3 scripts/route_estimate.py --out $(HOLD_ESTIMATE_DIR) \
	  --pair FF $(HOLD_ESTIMATE_DIR)/global_route_FF.txt $(HOLD_ESTIMATE_DIR)/extracted_FF.txt \
	  --pair SS $(HOLD_ESTIMATE_DIR)/global_route_SS.txt $(HOLD_ESTIMATE_DIR)/extracted_SS.txt
	python3 tests/cases/bad_route_estimate.py $(HOLD_ESTIMATE_DIR)/extracted_FF.txt $(HOLD_ESTIMATE_DIR)/bad_extracted_FF.txt kv_ready
	! python3 scripts/route_estimate.py --out $(HOLD_ESTIMATE_DIR)/bad \
	  --pair FF $(HOLD_ESTIMATE_DIR)/global_route_FF.txt $(HOLD_ESTIMATE_DIR)/bad_extracted_FF.txt > $(HOLD_ESTIMATE_DIR)/bad.log 2>&1
	grep "^FAIL route_estimate: .*bad_extracted_FF.txt line [0-9]*: cannot parse" $(HOLD_ESTIMATE_DIR)/bad.log
	@echo "hold-estimate: both corners joined, and the copy with an unreadable line failed"

# Feed points of the top's M8 straps for the static drop analysis, written
# into signoff/scutum_attn.power.toml from the power grid
.PHONY: feed-points
feed-points: $(BUILD_DIR)/4_pdn.odb
	ODB=$< OUT=signoff/scutum_attn.power.toml $(CHECK) scripts/feed_points.tcl

# Checks of the targets
checks: check-outline check-vt check-floorplan

check-outline: $(BUILD_DIR)/3_floorplan.odb
	ODB=$< $(CHECK) scripts/check_outline.tcl

check-vt: $(BUILD_DIR)/1_synth.v $(BUILD_DIR)/6_place.odb
	python3 scripts/check_vt_share.py $(BUILD_DIR)/1_synth.v
	python3 scripts/check_vt_share.py $(BUILD_DIR)/6_place.v

check-floorplan: $(BUILD_DIR)/6_place.odb
	ODB=$< $(CHECK) scripts/check_floorplan.tcl

# Cells and utilization with and without the spares, on the routed block
.PHONY: cell-report
cell-report: $(BUILD_DIR)/6_final.odb
	ODB=$< $(CHECK) scripts/cell_report.tcl | grep "^cell_report"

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
	ODB=$(PLACED) BAD=$(BUILD_DIR)/bad/stall.odb $(CHECK) tests/cases/bad_stall.tcl > $(LOGS)/bad_stall_build.log 2>&1
	! ODB=$(BUILD_DIR)/bad/stall.odb $(CHECK) scripts/check_stall.tcl > $(LOGS)/bad_stall.log 2>&1
	grep "FAIL gate u_score_array/u_product_gate/u_icg" $(LOGS)/bad_stall.log
	! ODB=$(PLACED) BUILD_DIR=$(BUILD_DIR)/bad $(CHECK) tests/cases/open_supply.tcl > $(LOGS)/bad_supply.log 2>&1
	grep "supply pins not on VDD or VSS" $(LOGS)/bad_supply.log
	test ! -e $(BUILD_DIR)/bad/open_supply.odb
	! ODB=$(PLACED) BUILD_DIR=$(BUILD_DIR)/bad $(CHECK) tests/cases/unclocked_register.tcl > $(LOGS)/bad_unclocked.log 2>&1
	grep "check_setup: register pin .*/CLK is unclocked" $(LOGS)/bad_unclocked.log
	! SPARE=1 ODB=$(PLACED) BUILD_DIR=$(BUILD_DIR)/bad $(CHECK) tests/cases/unclocked_register.tcl > $(LOGS)/bad_unclocked_spare.log 2>&1
	grep "check_setup: register pin spare_[0-9]*_flop[0-9]*/CLK is unclocked" $(LOGS)/bad_unclocked_spare.log
	@echo "check-scripts: every check failed on its faulty input"

# Test command
# Model tests, the bench with coverage and mutants, the patched design's
# bench, then the flow through global placement with its checks and the
# early sign-off run.
ci:
	python3 -m pytest -q tests/test_model.py
	signoff run signoff/scutum_attn.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci
	$(MAKE) check-lanes
	$(MAKE) ci-flow

# Bench at the other LANES value and the stall assertions
# The short runs repeat at 16 lanes. The stall run must then fail at 8 lanes
# on a copy of the RTL whose unpacker output register ignores the stall.
LANES_DIR := $(CHECKS_DIR)/lanes
.PHONY: check-lanes
check-lanes:
	scripts/bench_lanes.sh 16 $(LANES_DIR)/16 "+test=workload +seed=1" "+test=stall +seed=5" \
	  "+test=query +seed=7" "+test=widths +seed=3" "+test=arith +seed=4"
	! BAD_FILE=unpack_core.sv BAD_SED="s/assign out_load = stage_valid && out_free && !stall;/assign out_load = stage_valid \&\& out_free;/" \
	  scripts/bench_lanes.sh 8 $(LANES_DIR)/unstalled "+test=stall +seed=5" > $(LANES_DIR)/unstalled.log 2>&1
	grep -E "Assertion failed in .*_held" $(LANES_DIR)/unstalled/run.test=stall,seed=5.log
	@echo "check-lanes: the short runs passed at 16 lanes, and the unstalled copy failed its assertion"

# CI: synthesis through global placement
# The stages stop on a constraint that matches nothing, an unconstrained
# endpoint, an illegal macro or an unconnected supply, and the spare cells
# are held to their plan on the placed block. CI builds in its own
# folder and places without timing weights, to stay within its time.
CI_DIR := $(BUILD_DIR)/ci
ci-flow:
	$(MAKE) BUILD_DIR=$(CI_DIR) GLOBAL_PLACE_TIMING=0 $(CI_DIR)/5_global_place.odb
	python3 scripts/check_vt_share.py $(CI_DIR)/1_synth.v
	ODB=$(CI_DIR)/3_floorplan.odb $(CHECK) scripts/check_outline.tcl
	ODB=$(CI_DIR)/5_global_place.odb $(CHECK) scripts/check_floorplan.tcl
	$(MAKE) BUILD_DIR=$(CI_DIR) PLACED=$(CI_DIR)/5_global_place.odb check-scripts
	$(MAKE) BUILD_DIR=$(CI_DIR) SPARES_ODB=$(CI_DIR)/5_global_place.odb check-spares
	signoff run signoff/scutum_attn.toml --early $(CI_DIR)/5_global_place.odb --out $(CI_DIR)/early -j $(NUM_CORES)

# Constraints and taps in sign-off's early run
early: $(BUILD_DIR)/6_place.odb
	signoff run signoff/scutum_attn.toml --early $< --out $(BUILD_DIR)/early -j $(NUM_CORES)

clean-flow:
	rm -rf $(BUILD_DIR)

# Scan shift simulation
# The chains are flushed on the routed database once it exists, otherwise on
# the stitched one. The second run must fail, on a copy of the netlist in
# which two flops of chain 3 have exchanged their scan inputs.
.PHONY: check-scan check-four-state
SCAN_ODB ?= $(firstword $(wildcard $(BUILD_DIR)/6_final.odb) $(BUILD_DIR)/7_stitch.odb)
SCAN_CHAINS ?= $(if $(wildcard $(BUILD_DIR)/6_final.odb),$(BUILD_DIR)/reports/scan_chains.txt,$(BUILD_DIR)/reports/scan_chains_stitched.txt)
SCAN_DIR := $(CHECKS_DIR)/scan_shift
check-scan: $(SCAN_ODB)
	python3 scripts/scan_shift.py --odb $(SCAN_ODB) --chains $(SCAN_CHAINS) --work $(SCAN_DIR) --threads $(NUM_CORES)
	python3 tests/cases/scan_swap.py $(SCAN_DIR)/netlist.v $(SCAN_CHAINS) $(SCAN_DIR)/swapped.v 3 200 700
	! python3 scripts/scan_shift.py --netlist $(SCAN_DIR)/swapped.v --chains $(SCAN_CHAINS) --work $(SCAN_DIR)/swapped --threads $(NUM_CORES) > $(SCAN_DIR)/swapped.log 2>&1
	grep -E "^chain +3: .* [1-9][0-9]* mismatches" $(SCAN_DIR)/swapped.log
	@echo "check-scan: every chain shifted, and the swapped chain failed"

# Four-state reset check
# Both release orders on the RTL, from an unknown and from a random start,
# and on the final netlist once it exists. Two runs must then fail: the
# ring-first order on a copy of the RTL in which the output FIFO's count
# loses its reset, and the core-first order on a copy whose CONTROL select
# ignores the ring reset.
FOUR_STATE_DIR := $(CHECKS_DIR)/four_state
FOUR_STATE_NETLIST := $(wildcard $(BUILD_DIR)/6_final.v)
check-four-state:
	for order in ring_first core_first; do \
	  ORDER=$$order scripts/four_state.sh rtl $(FOUR_STATE_DIR)/rtl_$$order reset_a; \
	  ORDER=$$order START=random SEED=1234 scripts/four_state.sh rtl $(FOUR_STATE_DIR)/rtl_random_$$order reset_a; \
	  $(if $(FOUR_STATE_NETLIST),ORDER=$$order scripts/four_state.sh $(FOUR_STATE_NETLIST) $(FOUR_STATE_DIR)/netlist_$$order reset_a;) \
	done
	rm -rf $(FOUR_STATE_DIR)/bad_rtl
	cp -r rtl $(FOUR_STATE_DIR)/bad_rtl
	sed -i "s/      count <= 4'd0;/      count <= count;/" $(FOUR_STATE_DIR)/bad_rtl/output_fifo.sv
	! cmp -s rtl/output_fifo.sv $(FOUR_STATE_DIR)/bad_rtl/output_fifo.sv
	! scripts/four_state.sh $(FOUR_STATE_DIR)/bad_rtl $(FOUR_STATE_DIR)/bad reset_a > $(FOUR_STATE_DIR)/bad.log 2>&1
	grep "out_valid is x" $(FOUR_STATE_DIR)/bad.log
	rm -rf $(FOUR_STATE_DIR)/unselected_rtl
	cp -r rtl $(FOUR_STATE_DIR)/unselected_rtl
	sed -i "s/assign control = ring_running ? control_sync : 2.b01;/assign control = control_sync;/" $(FOUR_STATE_DIR)/unselected_rtl/lib/control_select.sv
	! cmp -s rtl/lib/control_select.sv $(FOUR_STATE_DIR)/unselected_rtl/lib/control_select.sv
	! ORDER=core_first scripts/four_state.sh $(FOUR_STATE_DIR)/unselected_rtl $(FOUR_STATE_DIR)/unselected reset_a > $(FOUR_STATE_DIR)/unselected.log 2>&1
	grep "core first: kv_ready is x" $(FOUR_STATE_DIR)/unselected.log
	@echo "check-four-state: both orders passed$(if $(FOUR_STATE_NETLIST), on the RTL and the final netlist, on the RTL only), and both faulty copies failed"

# Spare cells against their plan
# The check must then fail on a copy of the database without cluster 40 and
# on a copy with spare_12_nand2 moved three sites along its row.
.PHONY: check-spares
SPARES_ODB ?= $(BUILD_DIR)/6_place.odb
SPARES_DIR := $(CHECKS_DIR)/spares
SPARES_CHECK = $(CHECK) -python scripts/check_spares.py --plan flow/spare_plan.json --places $(BUILD_DIR)/reports/spare_plan.tsv
check-spares: $(SPARES_ODB)
	mkdir -p $(SPARES_DIR)
	$(SPARES_CHECK) --odb $(SPARES_ODB) 2>&1 | tee $(SPARES_DIR)/spares.log
	$(CHECK) -python tests/cases/bad_spares.py --odb $(SPARES_ODB) --out $(SPARES_DIR)/removed.odb --remove-cluster 40 \
	  > $(SPARES_DIR)/removed_build.log 2>&1
	! $(SPARES_CHECK) --odb $(SPARES_DIR)/removed.odb > $(SPARES_DIR)/removed.log 2>&1
	grep "^FAIL clusters: .*first miss cluster 40: none of its [0-9]* cells is in the database" $(SPARES_DIR)/removed.log
	$(CHECK) -python tests/cases/bad_spares.py --odb $(SPARES_ODB) --out $(SPARES_DIR)/moved.odb --move spare_12_nand2 \
	  > $(SPARES_DIR)/moved_build.log 2>&1
	! $(SPARES_CHECK) --odb $(SPARES_DIR)/moved.odb > $(SPARES_DIR)/moved.log 2>&1
	grep "^FAIL fixed: .*first miss spare_12_nand2 at " $(SPARES_DIR)/moved.log
	@echo "check-spares: the spares of $(SPARES_ODB) passed, and the copies without cluster 40 and with a moved cell failed"

# The spares again on the routed block, for make signoff
.PHONY: check-spares-final
check-spares-final: $(BUILD_DIR)/6_final.odb
	$(MAKE) SPARES_ODB=$(BUILD_DIR)/6_final.odb check-spares

# Global stall check
# Every pipeline clock gate must follow its unit's stall register. The first
# run must fail, on a copy of the database in which the score array's product
# gate has its enable tied high.
.PHONY: check-stall
STALL_ODB ?= $(BUILD_DIR)/6_final.odb
STALL_DIR := $(CHECKS_DIR)/stall
check-stall: $(STALL_ODB)
	mkdir -p $(STALL_DIR)
	ODB=$(STALL_ODB) BAD=$(STALL_DIR)/tied.odb $(CHECK) tests/cases/bad_stall.tcl > $(STALL_DIR)/tied_build.log 2>&1
	! ODB=$(STALL_DIR)/tied.odb BUILD_DIR=$(STALL_DIR) $(CHECK) scripts/check_stall.tcl > $(STALL_DIR)/tied.log 2>&1
	grep "FAIL gate u_score_array/u_product_gate/u_icg" $(STALL_DIR)/tied.log
	ODB=$(STALL_ODB) $(CHECK) scripts/check_stall.tcl 2>&1 | tee $(STALL_DIR)/stall.log

# Whole sign-off
# Rebuilds the block to GDS, runs the sign-off command and then every own
# check, and fails at the end if any of them failed.
.PHONY: signoff
# The views come first, since sign-off compares the committed ones with them
# and its faults read them. The target fails at the end if the sign-off
# command or any own check failed.
signoff: gds
	$(MAKE) views
	status=0; \
	signoff run signoff/scutum_attn.toml -D flow=$(BUILD_DIR) --out build/signoff/scutum_attn -j $(NUM_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

OWN_CHECKS := checks cell-report check-spares-final check-scan check-four-state check-stall clock-tree-report check-liberty check-lef worst-paths picture
.PHONY: own-checks
own-checks:
	status=0; \
	for target in $(OWN_CHECKS); do \
	  $(MAKE) $$target || { echo "own check $$target FAILED"; status=1; }; \
	done; \
	exit $$status
