# Hand-off to chip integration: GDS, abstract, Liberty of each mode and corner, SPEF of each
# corner, netlist, the SDC of each mode and the pin order, from the views stage, then read back at
# each corner and mode: the block's Liberty models in a top against its netlist in the same top

HANDOFF := build/handoff
HANDOFF_MODES = func shift
HANDOFF_SUPPLY_LAYERS = M8 M9
HANDOFF_OBSTRUCTED_LAYERS = M1 M2 M3 M4 M5 M6 M7
HANDOFF_THREADS = 4
# The model's slack may differ from the netlist's by this much in any port group
HANDOFF_TOLERANCE_PS = 10
# Cells of the top in the read-back, around the block's model
HANDOFF_REFERENCE_BUFFER = BUFx2_ASAP7_75t_R
HANDOFF_REFERENCE_REGISTER = DFFHQNx1_ASAP7_75t_R
HANDOFF_CHECK_DIR = $(BUILD)/handoff_check
export HANDOFF HANDOFF_MODES HANDOFF_CHECK_DIR HANDOFF_SUPPLY_LAYERS HANDOFF_OBSTRUCTED_LAYERS HANDOFF_TOLERANCE_PS
export HANDOFF_REFERENCE_BUFFER HANDOFF_REFERENCE_REGISTER

HANDOFF_OPENROAD := FLOW_THREADS=$(HANDOFF_THREADS) openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_STA := sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
# Files of a mode at a corner: SS in functional mode, shift_SS in shift mode
handoff_suffix = $(if $(filter func,$(1)),$(2),$(1)_$(2))

.PHONY: handoff

handoff: $(VIEWS_DONE)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF) $(BUILD)/logs
	cp $(BUILD)/views/$(DESIGN_TOP).gds $(BUILD)/views/$(DESIGN_TOP).v $(HANDOFF)/
	$(foreach corner,$(VIEWS_CORNERS),cp $(BUILD)/views/$(DESIGN_TOP)_$(corner).spef $(HANDOFF)/;)
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEWS_CORNERS),HANDOFF_MODE=$(mode) HANDOFF_CORNER=$(corner) \
	  LIB_FILES="$(views_libs_$(corner))" $(HANDOFF_OPENROAD) flow/handoff_margins.tcl 2>&1 \
	  | tee $(BUILD)/logs/9_handoff_margins_$(call handoff_suffix,$(mode),$(corner)).log;))
	$(HANDOFF_OPENROAD) flow/handoff.tcl 2>&1 | tee $(BUILD)/logs/9_handoff.log
	$(foreach mode,$(HANDOFF_MODES),HANDOFF_MODE=$(mode) $(HANDOFF_OPENROAD) flow/handoff_sdc.tcl 2>&1 \
	  | tee $(BUILD)/logs/9_handoff_$(mode).log;)
	HANDOFF_VIEW=liberty $(HANDOFF_STA) flow/handoff_check.tcl 2>&1 | tee $(BUILD)/logs/9_handoff_liberty.log; \
	  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEWS_CORNERS),suffix=$(call handoff_suffix,$(mode),$(corner)); \
	  export HANDOFF_MODE=$(mode) HANDOFF_CORNER=$(corner) LIB_FILES="$(views_libs_$(corner))"; \
	  HANDOFF_VIEW=netlist $(HANDOFF_STA) flow/handoff_check.tcl 2>&1 | tee $(BUILD)/logs/9_handoff_netlist_$$suffix.log; \
	  HANDOFF_VIEW=flat $(HANDOFF_STA) flow/handoff_check.tcl 2>&1 | tee $(BUILD)/logs/9_handoff_flat_$$suffix.log; \
	  HANDOFF_VIEW=model $(HANDOFF_OPENROAD) flow/handoff_check.tcl 2>&1 | tee $(BUILD)/logs/9_handoff_model_$$suffix.log \
	    || readback="$$readback $(mode) $(corner),";)) \
	  { echo "commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- . || echo ' with local changes')"; \
	    (cd $(HANDOFF) && sha1sum $$(ls | grep -v manifest.txt)); } > $(HANDOFF)/manifest.txt; \
	  cat $(HANDOFF)/manifest.txt; \
	  if [ -n "$$readback" ]; then echo "handoff: the read-back failed at$${readback%,} (build/handoff/readback_*.txt)"; exit 1; fi
