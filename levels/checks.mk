# the project's checks of a level's final layout, for levels laid out by the flow (LEVEL=hia_fast)

MEMORY_HOLD_LIMIT ?= 20
LEVEL_BANNED := $(if $(HIA_KIT_DIR),$(HIA_KIT_DIR)/banned_masters.txt)
LEVEL_SCAN_FINAL := $(BUILD)/scan_sim_final
LEVEL_FOUR_STATE_FINAL := $(BUILD)/four_state_final

.PHONY: check-memory-hold check-banned scan-sim-final four-state-final check-pins check-pins-selftest

# hold at every memory input at FF, in one session of its own
check-memory-hold: $(PNR)/final.def
	@mkdir -p $(PNR)/logs
	@log=$(PNR)/logs/check_memory_hold.log; \
	PNR_DIR=$(PNR) CHECK_DEF=$(PNR)/final.def PNR_SDC=$(PNR_SDC) CHECK_HOLD_LIMIT=$(MEMORY_HOLD_LIMIT) \
		openroad -no_init -no_splash -threads 4 -exit scripts/check_memory_hold.tcl > $$log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)' $$log || { echo "FAIL no verdicts, log in $$log"; exit 1; }; \
	exit $$status

# no banned master of the level's kit update in the routed netlist or layout
check-banned: $(PNR)/final.def
	@test -n "$(LEVEL_BANNED)" || { echo "FAIL banned  level $(LEVEL) has no kit update, so no banned list"; exit 1; }
	@status=0; for layout in $(PNR)/hia_final.v $(PNR)/final.def; do \
		python3 -B eco/check_banned.py $$layout $(LEVEL_BANNED) || status=1; \
	done; exit $$status

# scan shift and four-state reset on the routed netlist
scan-sim-final: $(PNR)/final.def
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(PNR)/hia_final.v SCAN_DIR=$(LEVEL_SCAN_FINAL)

four-state-final: scan-sim-final
	@$(call four_state_run,$(LEVEL_FOUR_STATE_FINAL),$(SCAN_KIT_MODELS) $(LEVEL_SCAN_FINAL)/vt_cells.v $(PNR)/hia_final.v); \
	grep -E '^([a-z_]+  |read |FOUR-STATE)' $(LEVEL_FOUR_STATE_FINAL)/sim.log; \
	if [ $$status -eq 0 ] && [ $$outputs -eq 11 ] && [ -z "$$unknown" ] && \
	   grep -q '^FOUR-STATE PASS' $(LEVEL_FOUR_STATE_FINAL)/sim.log && ! grep -q FAIL $(LEVEL_FOUR_STATE_FINAL)/sim.log; then \
	  echo "four-state-final PASS in $$seconds s"; \
	else \
	  grep -m 5 -i -e error -e fatal $(LEVEL_FOUR_STATE_FINAL)/sim.log; \
	  echo "four-state-final FAIL: exit $$status, log in $(LEVEL_FOUR_STATE_FINAL)/sim.log"; \
	  exit 1; \
	fi

# the worst setup paths of the placed layout, by class, at SS with ideal clocks
.PHONY: path-classes
path-classes: $(PNR)/6_detail_place.odb
	@mkdir -p $(PNR)/reports
	PNR_DIR=$(PNR) PNR_SDC=$(PNR_SDC) PATH_REPORT=$(PNR)/reports/path_classes.rpt \
		openroad -no_init -no_splash -threads 2 -exit flow/path_classes.tcl > $(PNR)/logs/path_classes.log 2>&1 \
		|| { tail -n 5 $(PNR)/logs/path_classes.log; exit 1; }
	@sed -n '/^classes by worst slack/,$$p' $(PNR)/reports/path_classes.rpt

# committed picture of a speed grade's routed layout
ifneq ($(LEVEL),hia)
.PHONY: picture-level
doc/layout_$(LEVEL).png: $(PNR_SETTINGS) flow/picture_routed.tcl $(PNR)/final.def
	QT_QPA_PLATFORM=offscreen PNR_DIR=$(PNR) PNR_PICTURE=$@ \
		openroad -no_init -no_splash -threads 1 -log $(PNR)/logs/picture_routed.log -exit flow/picture_routed.tcl > /dev/null
picture-level: doc/layout_$(LEVEL).png
endif
