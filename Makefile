SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
PYTHON_EXE ?= python3

include flow/config.mk
SETTINGS := $(shell sed -n 's/^\([A-Z0-9_]*\) *=.*/\1/p' flow/config.mk)
export $(SETTINGS) FLOW_HOME

BUILD ?= build/flow
export FLOW_BUILD := $(BUILD)
LIB_DIR := build/flow/lib

# Sources and views
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
KIT_LIBS := $(sort $(filter-out %FAKE.lib,$(foreach vt,$(LIB_VT),\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(LIB_CORNER)_nldm_*))))
LIB_FILES := $(addprefix $(LIB_DIR)/,$(patsubst %.gz,%,$(notdir $(KIT_LIBS))))
SYNTH_DFF_LIB := $(filter %_SEQ_$(firstword $(LIB_VT))_$(LIB_CORNER)_nldm_220123.lib,$(LIB_FILES))
MACRO_LIB_FILES := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
SC_LEFS := $(foreach vt,$(LIB_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef)
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export RTL_FILES LIB_FILES SYNTH_DFF_LIB MACRO_LIB_FILES SC_LEFS MACRO_LEFS

YOSYS := yosys
OPENROAD := openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit

# A stage reruns when the content of its scripts, its settings or any earlier stage changes, so
# that a fresh checkout with new file dates rebuilds nothing that is current
settings_of = $(foreach name,$(sort $(filter $(1),$(SETTINGS))),$(name)=$($(name)))
key = $(shell { cat $(1); echo '$(call settings_of,$(2))'; echo '$(3)'; } | sha1sum | cut -c1-16)

# Synthesis reads only the RTL list from design.json, so a change to the bench's runs there
# rebuilds nothing
SYNTH_KEY := $(call key,$(RTL_FILES) flow/synth.tcl,DESIGN_TOP PLATFORM_DIR FLOW_THREADS LIB_% TECH_LEF MACROS SYNTH_%,$(RTL_FILES))
FLOOR_KEY := $(call key,flow/load.tcl flow/floorplan.tcl,FLOOR_% ROUTING_%,$(SYNTH_KEY))
PDN_KEY := $(call key,flow/load.tcl flow/pdn.tcl,PDN_%,$(FLOOR_KEY))
SCAN_KEY := $(call key,flow/load.tcl flow/scan_replace.tcl,SCAN_%,$(PDN_KEY))
GLOBAL_KEY := $(call key,flow/load.tcl flow/place_global.tcl constraints/func.sdc constraints/ports.sdc,PLACE_% SCAN_%,$(SCAN_KEY))
PLACE_KEY := $(call key,flow/load.tcl flow/place.tcl flow/place_image.py constraints/func.sdc constraints/ports.sdc,PLACE_%,$(GLOBAL_KEY))

STAMPS := $(BUILD)/stamps
SYNTH_DONE := $(STAMPS)/synth.$(SYNTH_KEY)
FLOOR_DONE := $(STAMPS)/floorplan.$(FLOOR_KEY)
PDN_DONE := $(STAMPS)/pdn.$(PDN_KEY)
SCAN_DONE := $(STAMPS)/scan.$(SCAN_KEY)
GLOBAL_DONE := $(STAMPS)/place_global.$(GLOBAL_KEY)
PLACE_DONE := $(STAMPS)/place.$(PLACE_KEY)

.PHONY: synth floorplan pdn scan place-global place power-sources drop ci-flow check-floorplan signoff clean run print-keys

synth: $(SYNTH_DONE)
floorplan: $(FLOOR_DONE)
pdn: $(PDN_DONE)
scan: $(SCAN_DONE)
place-global: $(GLOBAL_DONE)
place: $(PLACE_DONE)

# Slow corner Liberty, uncompressed once
$(LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	cp $< $@

$(SYNTH_DONE): | $(LIB_FILES)
	@mkdir -p $(STAMPS) $(BUILD)/logs $(BUILD)/reports
	$(YOSYS) -q -l $(BUILD)/logs/1_synth.log -c flow/synth.tcl
	@rm -f $(STAMPS)/synth.* && touch $@

$(FLOOR_DONE): $(SYNTH_DONE)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/logs/2_floorplan.log
	@rm -f $(STAMPS)/floorplan.* && touch $@

$(PDN_DONE): $(FLOOR_DONE)
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD)/logs/3_pdn.log
	@rm -f $(STAMPS)/pdn.* && touch $@

$(SCAN_DONE): $(PDN_DONE)
	$(OPENROAD) flow/scan_replace.tcl 2>&1 | tee $(BUILD)/logs/4_scan.log
	@rm -f $(STAMPS)/scan.* && touch $@

$(GLOBAL_DONE): $(SCAN_DONE)
	$(OPENROAD) flow/place_global.tcl 2>&1 | tee $(BUILD)/logs/5_1_place_global.log
	@rm -f $(STAMPS)/place_global.* && touch $@

$(PLACE_DONE): $(GLOBAL_DONE)
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/logs/5_2_place.log
	$(PYTHON_EXE) flow/place_image.py $(BUILD)/reports/place_cells.tsv $(BUILD)/place.png
	@rm -f $(STAMPS)/place.* && touch $@

# Feed points for sign-off's drop analysis, as TOML for the [power] table
power-sources: $(PDN_DONE)
	$(OPENROAD) flow/power_sources.tcl 2>&1 | tee $(BUILD)/logs/power_sources.log
	@cat $(BUILD)/reports/power_sources.toml

# Early static drop estimate on the placed design
drop: $(PLACE_DONE)
	$(OPENROAD) flow/drop.tcl 2>&1 | tee $(BUILD)/logs/drop.log

# CI: the flow through global placement, failing on anything unconstrained or unmatched in either
# mode, an illegal macro or an unconnected supply pin
CI_ODB ?= $(BUILD)/5_1_place_global.odb

ci-flow: $(GLOBAL_DONE)
	for mode in func shift; do \
	  CI_MODE=$$mode CI_ODB=$(CI_ODB) $(OPENROAD) flow/ci_check.tcl 2>&1 | tee $(BUILD)/logs/ci_$$mode.log; \
	done
	comm -12 $(BUILD)/reports/ci_func_unconstrained.txt $(BUILD)/reports/ci_shift_unconstrained.txt \
	  > $(BUILD)/reports/ci_unconstrained.txt
	@if [ -s $(BUILD)/reports/ci_unconstrained.txt ]; then \
	  echo "unconstrained in every mode:"; head -20 $(BUILD)/reports/ci_unconstrained.txt; exit 1; fi
	@echo "ci-flow: passed"

# Floorplan and scan targets on the placed database
CHECK_ODB ?= $(BUILD)/5_place.odb
CHECK_SETTINGS ?= flow/config.mk

check-floorplan:
	CHECK_ODB=$(CHECK_ODB) CHECK_SETTINGS=$(CHECK_SETTINGS) \
	  openroad -no_init -no_splash -exit -python scripts/check_floorplan.py

clean:
	rm -rf $(BUILD)

# A script of one's own in the flow's environment, for inspection: make run SCRIPT=file.tcl
run:
	$(OPENROAD) $(SCRIPT)

# Later stages, own checks and CI
include flow/backend.mk
include flow/handoff.mk
include scripts/own.mk
include ci.mk

# The whole sign-off of the routed layout, then our own checks on it and the hand-off views with
# their read-back (flow/handoff.mk). The floorplan rules read the
# placement, since the utilization they hold is the one at the start and fill counts in the final
# database. Every part runs even when an earlier one fails, and the target fails if any did.
# SIGNOFF OPEN, with every miss listed in signoff/pending, exits 0. SIGNOFF_FLAGS=--record
# renews runs/signoff.csv. The inner make is called by name, since a line that names the MAKE
# variable runs even under make -n.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=

# After the includes, since the prerequisite is named in flow/backend.mk
signoff: $(VIEWS_DONE)
	@mkdir -p $(BUILD)/logs
	@failed=""; \
	signoff run signoff/hje.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee $(BUILD)/logs/signoff.log || failed="signoff"; \
	make --no-print-directory own-checks || failed="$$failed own"; \
	make --no-print-directory check-floorplan CHECK_ODB=$(BUILD)/5_place.odb 2>&1 | tee $(BUILD)/logs/check_floorplan.log \
	  || failed="$$failed floorplan"; \
	make --no-print-directory handoff 2>&1 | tee $(BUILD)/logs/handoff.log || failed="$$failed handoff"; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi; \
	echo "make signoff: every part ran and none failed"

print-keys:
	@echo synth $(SYNTH_KEY) floorplan $(FLOOR_KEY) pdn $(PDN_KEY) scan $(SCAN_KEY) place_global $(GLOBAL_KEY) place $(PLACE_KEY) cts $(CTS_KEY) route_global $(GRT_KEY) route $(ROUTE_KEY) finish $(FINISH_KEY) eco $(ECO_KEY) views $(VIEWS_KEY)
