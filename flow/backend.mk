# Back end: clock tree, routing, finish, ECO and hand-off views, from the placed database

include flow/backend.cfg.mk
BACKEND_SETTINGS := $(shell sed -n 's/^\([A-Z0-9_]*\) *=.*/\1/p' flow/backend.cfg.mk)
SETTINGS += $(BACKEND_SETTINGS)
export $(BACKEND_SETTINGS)

# Views of each corner, uncompressed once like the slow ones. The kit ships a second, later
# release of the fast RVT simple cells, and sign-off reads the first.
corner_libs = $(addprefix $(LIB_DIR)/,$(patsubst %.gz,%,$(notdir $(sort $(filter-out %FAKE.lib %_250407.lib.gz,\
  $(foreach vt,$(LIB_VT),$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_*)))))))
FAST_LIB_FILES := $(call corner_libs,FF)
TYPICAL_LIB_FILES := $(call corner_libs,TT)
export FAST_LIB_FILES TYPICAL_LIB_FILES

# A stage's run time goes beside its log
stage = TIMEFORMAT='%R s'; { time $(OPENROAD) flow/$(1).tcl 2>&1 | tee $(BUILD)/logs/$(2).log; } 2> $(BUILD)/logs/$(2).time

GDS_FILES := $(foreach vt,$(LIB_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_220121a.gds)
KLAYOUT ?= klayout

CTS_KEY := $(call key,flow/cts.tcl flow/clock_tree.tcl flow/clock_report.tcl flow/shift_hold.tcl constraints/func.sdc constraints/ports.sdc,CTS_% LIB_% MACROS PLACE_DONT_USE PLACE_SLEW_MARGIN FLOOR_HALO,$(PLACE_KEY))
GRT_KEY := $(call key,flow/route_global.tcl flow/clock_tree.tcl flow/clock_report.tcl flow/congestion_image.py,GRT_% CTS_% MACROS ROUTING_% PLACE_DONT_USE PLACE_SLEW_MARGIN,$(CTS_KEY))
ROUTE_KEY := $(call key,flow/load.tcl flow/route_detail.tcl,DRT_% ROUTING_% GRT_CLOCK_LAYERS,$(GRT_KEY))
FINISH_KEY := $(call key,flow/finish.tcl flow/layout_image.tcl,FINISH_% FLOOR_TAPCELL,$(ROUTE_KEY))
ECO_KEY := $(call key,flow/eco.tcl flow/eco_route.tcl flow/layout_image.tcl,ECO_% DRT_% FINISH_% FLOOR_TAPCELL PLACE_DONT_USE CTS_WIRE_LAYER CTS_UPSIZE CTS_MACRO_CLOCK_PIN GRT_CLOCK_LAYERS GRT_ADJUSTMENT ROUTING_% LIB_%,$(FINISH_KEY))
VIEWS_KEY := $(call key,flow/load.tcl flow/views.tcl flow/clock_report.tcl flow/backend_summary.py,VIEWS_% LIB_% CTS_MACRO_CLOCK_PIN,$(ECO_KEY))

CTS_DONE := $(STAMPS)/cts.$(CTS_KEY)
GRT_DONE := $(STAMPS)/route_global.$(GRT_KEY)
ROUTE_DONE := $(STAMPS)/route.$(ROUTE_KEY)
FINISH_DONE := $(STAMPS)/finish.$(FINISH_KEY)
ECO_DONE := $(STAMPS)/eco.$(ECO_KEY)
VIEWS_DONE := $(STAMPS)/views.$(VIEWS_KEY)

.PHONY: cts route-global route finish eco views layout

cts: $(CTS_DONE)
route-global: $(GRT_DONE)
route: $(ROUTE_DONE)
finish: $(FINISH_DONE)
eco: $(ECO_DONE)
views: $(VIEWS_DONE)
layout: $(VIEWS_DONE)

# Pictures are drawn without a display
$(FINISH_DONE) $(ECO_DONE): export QT_QPA_PLATFORM = offscreen

$(CTS_DONE): $(PLACE_DONE) | $(FAST_LIB_FILES)
	export CTS_STEP=tree; $(call stage,cts,6_1_cts_tree)
	export CTS_STEP=hold; $(call stage,cts,6_1_cts)
	@rm -f $(STAMPS)/cts.* && touch $@

$(GRT_DONE): $(CTS_DONE)
	export GRT_STEP=balance; $(call stage,route_global,6_2_route_balance)
	export GRT_STEP=slew; $(call stage,route_global,6_2_route_slew)
	export GRT_STEP=repair; $(call stage,route_global,6_2_route_global)
	$(PYTHON_EXE) flow/congestion_image.py $(BUILD)/6_2_route.guide $(BUILD)/logs/6_2_route_global.log \
	  $(BUILD)/reports/route_global_congestion.png
	@rm -f $(STAMPS)/route_global.* && touch $@

$(ROUTE_DONE): $(GRT_DONE)
	@test -f $(DRT_ALLOCATOR) || { echo "route: $(DRT_ALLOCATOR) is missing (apt package libjemalloc2)"; exit 1; }
	export LD_PRELOAD=$(DRT_ALLOCATOR); $(call stage,route_detail,6_3_route)
	@rm -f $(STAMPS)/route.* && touch $@

# The technology's LEF paths count from the DEF's folder. A DEF streamed from another folder
# loses its vias with only a warning.
$(BUILD)/objects/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --reference-dir $(BUILD)

# Final database, netlist, constraints, parasitics and picture from a stage, then its GDS with
# the cells as instances. The macros have no layout in the kit and stay empty.
define publish
	for kind in odb def v sdc spef png; do cp $(BUILD)/$(1).$$kind $(BUILD)/6_final.$$kind; done
	GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=$(DESIGN_TOP) \
	  -rd in_def=$(BUILD)/6_final.def -rd in_files="$(GDS_FILES)" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(BUILD)/objects/klayout.lyt -rd out_file=$(BUILD)/6_final.gds \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/logs/6_final_gds.log
endef

$(FINISH_DONE): $(ROUTE_DONE) | $(FAST_LIB_FILES) $(BUILD)/objects/klayout.lyt
	$(call stage,finish,6_4_finish)
	$(call publish,6_4_finish)
	@rm -f $(STAMPS)/finish.* && touch $@

# The ECO edits and times in one session and routes in another, since its router ran out of the
# machine's memory beside the timer. Each session's time file also gives its peak memory, and
# 7_eco.time the stage's total time and largest peak. The router can stop with DRT-1231 on a pin
# of a net that the edit did not touch (on layout-6, a scan enable pin in bank 0, 6 minutes into
# its first pass), since the existing wire reaches the pin where pin access no longer puts an
# access point. Such a net loses its wires too and the router runs again, each attempt's log kept
# as 7_2_eco_route_N.log.
measured = /usr/bin/time -f '%e s\n%M kB peak' -o $(BUILD)/logs/$(2).time $(OPENROAD) flow/$(1).tcl 2>&1 | tee $(BUILD)/logs/$(2).log

$(ECO_DONE): $(FINISH_DONE) | $(FAST_LIB_FILES) $(TYPICAL_LIB_FILES)
	export ECO_STEP=edit; $(call measured,eco,7_1_eco)
	@test -f $(DRT_ALLOCATOR) || { echo "eco: $(DRT_ALLOCATOR) is missing (apt package libjemalloc2)"; exit 1; }
	rm -f $(BUILD)/reports/eco_access_pins.txt $(BUILD)/logs/7_2_eco_route_*
	export LD_PRELOAD=$(DRT_ALLOCATOR); \
	for attempt in $$(seq $(ECO_ROUTE_ATTEMPTS)); do \
	  if $(call measured,eco_route,7_2_eco_route); then break; fi; \
	  mv $(BUILD)/logs/7_2_eco_route.log $(BUILD)/logs/7_2_eco_route_$$attempt.log; \
	  mv $(BUILD)/logs/7_2_eco_route.time $(BUILD)/logs/7_2_eco_route_$$attempt.time; \
	  pins=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' $(BUILD)/logs/7_2_eco_route_$$attempt.log); \
	  if [ -z "$$pins" ] || [ $$attempt -eq $(ECO_ROUTE_ATTEMPTS) ]; then \
	    echo "eco: the router failed in attempt $$attempt ($(BUILD)/logs/7_2_eco_route_$$attempt.log)"; exit 1; fi; \
	  echo "$$pins" >> $(BUILD)/reports/eco_access_pins.txt; \
	  echo "eco: attempt $$attempt stopped on pins without an access point; their nets lose their wires:"; echo "$$pins"; \
	done
	export ECO_STEP=check; $(call measured,eco,7_3_eco_check)
	awk '/ s$$/ {time += $$1} / kB peak$$/ && $$1 > peak {peak = $$1} END {printf "%.2f s\n%d kB peak\n", time, peak}' \
	  $(BUILD)/logs/7_1_eco.time $(BUILD)/logs/7_2_eco_route*.time $(BUILD)/logs/7_3_eco_check.time \
	  > $(BUILD)/logs/7_eco.time
	$(call publish,7_eco)
	@rm -f $(STAMPS)/eco.* && touch $@

# One corner a session
views_libs_SS = $(LIB_FILES)
views_libs_TT = $(TYPICAL_LIB_FILES)
views_libs_FF = $(FAST_LIB_FILES)

$(VIEWS_DONE): $(ECO_DONE) | $(FAST_LIB_FILES) $(TYPICAL_LIB_FILES)
	@mkdir -p $(BUILD)/views
	$(foreach corner,$(VIEWS_CORNERS),export VIEWS_CORNER=$(corner) LIB_FILES="$(views_libs_$(corner))"; \
	  $(call stage,views,8_views_$(corner));)
	cp $(BUILD)/6_final.v $(BUILD)/views/$(DESIGN_TOP).v
	cp $(BUILD)/6_final.sdc $(BUILD)/views/$(DESIGN_TOP).sdc
	cp $(BUILD)/6_final.gds $(BUILD)/views/$(DESIGN_TOP).gds
	$(PYTHON_EXE) flow/backend_summary.py $(BUILD)
	@rm -f $(STAMPS)/views.* && touch $@
