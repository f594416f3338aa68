# Checks of our own beside sign-off: scan shift through every chain, the four-state reset
# simulation, the SLVT share, the bank spine note and scan_en's paths in shift mode on the flow's
# results, and both resets from random starts on the RTL

OWN_BUILD := build/own
OWN_SCAN = $(PYTHON) scripts/scan_shift_sim.py --out $(OWN_BUILD)/scan
OWN_RESET = $(PYTHON) scripts/reset_xsim.py --netlist $(BUILD)/6_final.v --out $(OWN_BUILD)/reset_xsim
OWN_SLVT = $(PYTHON) scripts/slvt_share.py --out $(OWN_BUILD)/slvt
OWN_SPINE = $(PYTHON) scripts/bank_spine.py --out $(OWN_BUILD)
OWN_RANDOM = $(PYTHON) scripts/rtl_random_start.py --out $(OWN_BUILD)/rtl_random_start
OWN_SCAN_ENABLE = make --no-print-directory own-scan-enable

# The verdict of sessions that each leave a line ending in MET or MISSED. A session that fails
# leaves no line, so the verdict counts it as failed. Arguments: folder, sessions, name, pass text.
define session_verdict
@failed=""; \
for session in $(2); do \
  if [ -s $(1)/$$session.line ]; then \
    cat $(1)/$$session.line; \
    grep -q ' MET$$' $(1)/$$session.line || failed="$$failed $$session"; \
  else \
    echo "$$session: the session failed ($(1)/$$session.log)"; \
    { grep -E '^(Error|\[ERROR)' $(1)/$$session.log || tail -3 $(1)/$$session.log; } | tail -3 || true; \
    failed="$$failed $$session"; \
  fi; \
done; \
if [ -n "$$failed" ]; then echo "$(3): FAIL at$$failed"; exit 1; fi; \
echo "$(3): PASS, $(4)"
endef

.PHONY: own-checks own-scan own-reset own-slvt own-spine own-random own-scan-enable

own-scan:
	@mkdir -p $(OWN_BUILD)
	$(OWN_SCAN) 2>&1 | tee $(OWN_BUILD)/scan.log

own-reset:
	@mkdir -p $(OWN_BUILD)
	$(OWN_RESET) 2>&1 | tee $(OWN_BUILD)/reset_xsim.log

own-slvt:
	@mkdir -p $(OWN_BUILD)
	$(OWN_SLVT) 2>&1 | tee $(OWN_BUILD)/slvt.log

own-spine:
	@mkdir -p $(OWN_BUILD)
	$(OWN_SPINE) 2>&1 | tee $(OWN_BUILD)/bank_spine.log

own-random:
	@mkdir -p $(OWN_BUILD)
	$(OWN_RANDOM) 2>&1 | tee $(OWN_BUILD)/rtl_random_start.log

# scan_en in shift mode, one corner a session: every SE pin timed from the port, setup and hold
SCAN_ENABLE_DIR = $(OWN_BUILD)/scan_enable
SCAN_ENABLE_CORNERS = SS TT FF
SCAN_ENABLE_ODB = $(BUILD)/6_final.odb
SCAN_ENABLE_SPEF = $(BUILD)/views/$(DESIGN_TOP)_CORNER.spef
SCAN_ENABLE_CONSTRAINTS = constraints
SCAN_ENABLE_THREADS = 2
SCAN_ENABLE_JOBS = 3
SCAN_ENABLE_SESSIONS := $(addprefix shift_,$(SCAN_ENABLE_CORNERS))
export SCAN_ENABLE_DIR SCAN_ENABLE_ODB SCAN_ENABLE_CONSTRAINTS

$(SCAN_ENABLE_DIR)/shift_%.line:
	@mkdir -p $(@D)
	@echo "scan enable session $*"
	@export SCAN_ENABLE_CORNER=$* LIB_FILES="$(views_libs_$*)" \
	  SCAN_ENABLE_SPEF=$(subst CORNER,$*,$(SCAN_ENABLE_SPEF)) FLOW_THREADS=$(SCAN_ENABLE_THREADS); \
	  /usr/bin/time -f '%e s\n%M kB peak' -o $(@D)/shift_$*.time \
	  openroad -no_init -no_splash -threads $(SCAN_ENABLE_THREADS) -exit scripts/scan_enable_check.tcl > $(@D)/shift_$*.log 2>&1

own-scan-enable:
	@rm -rf $(SCAN_ENABLE_DIR)
	@mkdir -p $(SCAN_ENABLE_DIR)
	@make --no-print-directory -k -j $(SCAN_ENABLE_JOBS) $(addprefix $(SCAN_ENABLE_DIR)/,$(addsuffix .line,$(SCAN_ENABLE_SESSIONS))) \
	  > $(SCAN_ENABLE_DIR)/sessions.log 2>&1 || true
	$(call session_verdict,$(SCAN_ENABLE_DIR),$(SCAN_ENABLE_SESSIONS),scan enable,every SE pin timed from scan_en with its slack met at every corner)

# Every check runs even when an earlier one fails, and the target fails if any did
own-checks:
	@mkdir -p $(OWN_BUILD)
	@failed=""; \
	$(OWN_SCAN) 2>&1 | tee $(OWN_BUILD)/scan.log || failed="$$failed scan"; \
	$(OWN_RESET) 2>&1 | tee $(OWN_BUILD)/reset_xsim.log || failed="$$failed reset"; \
	$(OWN_SLVT) 2>&1 | tee $(OWN_BUILD)/slvt.log || failed="$$failed slvt"; \
	$(OWN_SPINE) 2>&1 | tee $(OWN_BUILD)/bank_spine.log || failed="$$failed spine"; \
	$(OWN_RANDOM) 2>&1 | tee $(OWN_BUILD)/rtl_random_start.log || failed="$$failed random"; \
	$(OWN_SCAN_ENABLE) 2>&1 | tee $(OWN_BUILD)/scan_enable.log || failed="$$failed scan_enable"; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks: passed"
