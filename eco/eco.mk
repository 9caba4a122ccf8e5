# the late kit update, written from the installed platform under build/kit

KIT ?= $(BUILD)/kit
KIT_PLATFORM := $(FLOW_HOME)/platforms/asap7
KIT_INPUTS := $(KIT_PLATFORM)/setRC.tcl $(KIT_PLATFORM)/rcx_patterns.rules \
	$(sort $(wildcard $(KIT_PLATFORM)/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*))

.PHONY: kit check-kit check-kit-selftest

$(BUILD)/stamps/kit.sha: eco/kit_update.py $(KIT_INPUTS) FORCE
	$(content_stamp)
$(KIT)/summary.txt: $(BUILD)/stamps/kit.sha
	python3 eco/kit_update.py --platform $(KIT_PLATFORM) --out $(KIT)
kit: $(KIT)/summary.txt

check-kit: $(KIT)/summary.txt
	python3 eco/check_kit.py --platform $(KIT_PLATFORM) --kit $(KIT)

# each case damages a copy of the update and must fail on the items that it names
check-kit-selftest: $(KIT)/summary.txt
	@set -e; for case in tests/cases/kit_*; do \
		name=$$(basename $$case); copy=$(BUILD)/kit_selftest/$$name; \
		rm -rf $$copy; mkdir -p $$copy; cp $(KIT)/setRC.tcl $(KIT)/rcx_patterns.rules $(KIT)/banned_masters.txt $$copy/; \
		python3 $$case/edit.py $$copy $(KIT_PLATFORM); \
		if cmp -s $(KIT)/setRC.tcl $$copy/setRC.tcl && cmp -s $(KIT)/rcx_patterns.rules $$copy/rcx_patterns.rules \
			&& cmp -s $(KIT)/banned_masters.txt $$copy/banned_masters.txt; then \
			echo "$$name: the edit changed nothing"; exit 1; fi; \
		if python3 eco/check_kit.py --platform $(KIT_PLATFORM) --kit $$copy > $$copy.log 2>&1; then \
			echo "$$name: the check passed a bad update"; exit 1; fi; \
		while read -r item; do \
			grep -q "^FAIL $$item " $$copy.log || { echo "$$name: no FAIL for $$item"; cat $$copy.log; exit 1; }; \
		done < $$case/expected_failures; \
		echo "$$name: fails as expected on $$(tr '\n' ' ' < $$case/expected_failures)"; \
	done

# clock insertion delay and skew by the updated extraction rules, in one session a corner:
# on the frozen layout (the ECO's baseline) and on the ECO
KIT_CLOCK_CHECK = PNR_SDC=$(PNR_SDC) CHECK_RULES=$(KIT)/rcx_patterns.rules CHECK_CORNER=$$corner \
	openroad -no_init -no_splash -threads 4 -exit scripts/check_clock.tcl

.PHONY: check-clock-baseline check-clock-eco
check-clock-baseline: $(PNR)/final.def $(KIT)/summary.txt
	@mkdir -p $(BUILD)/eco_baseline; failed=0; for corner in $(CLOCK_CORNERS); do \
		log=$(BUILD)/eco_baseline/check_clock_$$corner.log; \
		PNR_DIR=$(BUILD)/eco_baseline CHECK_DEF=$(PNR)/final.def $(KIT_CLOCK_CHECK) > $$log 2>&1 || failed=1; \
		grep -E '^(PASS|FAIL)' $$log || { echo "FAIL no verdicts at $$corner"; failed=1; }; \
	done; exit $$failed

check-clock-eco: $(ECO)/final.def $(KIT)/summary.txt
	@failed=0; for corner in $(CLOCK_CORNERS); do \
		log=$(ECO)/logs/check_clock_$$corner.log; \
		PNR_DIR=$(ECO) CHECK_DEF=$(ECO)/final.def $(KIT_CLOCK_CHECK) > $$log 2>&1 || failed=1; \
		grep -E '^(PASS|FAIL)' $$log || { echo "FAIL no verdicts at $$corner"; failed=1; }; \
	done; exit $$failed

# GDS of the ECO, streamed as the frozen layout's
.PHONY: eco eco-gds picture-eco
$(ECO)/final.gds: $(ECO)/final.def $(PNR)/klayout.lyt flow/stream_gds.py
	GDS_ALLOW_EMPTY='fake.*' /usr/bin/time -f "eco gds: %e s, %M KB" -o $(ECO)/logs/gds.time \
		klayout -zz -rd tech_file=$(PNR)/klayout.lyt -rd def_file=$(ECO)/final.def \
		-rd top_cell=hia -rd cell_files="$(GDS_CELLS)" -rd out_file=$@ \
		-r flow/stream_gds.py > $(ECO)/logs/gds.log 2>&1 || { tail -20 $(ECO)/logs/gds.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(ECO)/logs/gds.log || true
	@cat $(ECO)/logs/gds.time
eco-gds: $(ECO)/final.gds
eco: eco-gds

doc/layout_eco.png: $(PNR_SETTINGS) flow/picture_routed.tcl $(ECO)/final.def
	QT_QPA_PLATFORM=offscreen PNR_DIR=$(ECO) PNR_PICTURE=$@ \
		openroad -no_init -no_splash -threads 1 -log $(ECO)/logs/picture_routed.log -exit flow/picture_routed.tcl > /dev/null
picture-eco: doc/layout_eco.png

# the floorplan targets that the routed ECO can show; utilization and chains are judged on the
# frozen layout at global placement, and the ECO's chains by the scan shift simulation
.PHONY: check-floorplan-eco
check-floorplan-eco: $(ECO)/final.def
	PNR_DIR=$(ECO) CHECK_DEF=$(ECO)/final.def CHECK_CHAINS=$(PNR)/scan_chains.txt CHECK_SKIP="utilization chains" \
		CHECK_SKIP_REASON="starting utilization and stitching belong to global placement" \
		openroad -no_init -no_splash -threads 1 -exit scripts/check_floorplan.tcl

# the four-state reset run on the ECO's routed netlist, with the kit's cell models
.PHONY: four-state-eco scan-sim-eco slvt-eco
four-state-eco: scan-sim-eco
	@$(call four_state_run,$(ECO)/four_state,$(SCAN_KIT_MODELS) $(ECO)/scan_sim/vt_cells.v $(ECO)/hia_final.v); \
	grep -E '^([a-z_]+  |read |FOUR-STATE)' $(ECO)/four_state/sim.log; \
	if [ $$status -eq 0 ] && [ $$outputs -eq 11 ] && [ -z "$$unknown" ] && \
	   grep -q '^FOUR-STATE PASS' $(ECO)/four_state/sim.log && ! grep -q FAIL $(ECO)/four_state/sim.log; then \
	  echo "four-state-eco PASS in $$seconds s"; \
	else \
	  grep -m 5 -i -e error -e fatal $(ECO)/four_state/sim.log; \
	  echo "four-state-eco FAIL: exit $$status, log in $(ECO)/four_state/sim.log"; \
	  exit 1; \
	fi

# the scan shift through every chain of the ECO's routed netlist
scan-sim-eco: $(ECO)/final.def
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(ECO)/hia_final.v SCAN_DIR=$(ECO)/scan_sim

# SLVT share of the ECO's routed netlist
slvt-eco: $(ECO)/final.def
	@python3 scripts/count_cells.py --max-slvt-percent $(SLVT_LIMIT) $(ECO)/hia_final.v $(SLOW_LIBS) $(MACRO_LIBS) \
		> $(ECO)/reports/slvt_final.txt || { tail -n 5 $(ECO)/reports/slvt_final.txt; exit 1; }
	@grep -E "^(LVT|RVT|SLVT) " $(ECO)/reports/slvt_final.txt
	@echo "slvt-eco PASS: at most $(SLVT_LIMIT)%"

# signoff's early checks of the ECO's configuration, on the placed frozen layout that CI builds
.PHONY: pnr-early-eco
pnr-early-eco: $(PNR)/6_detail_place.odb $(KIT)/summary.txt
	signoff run signoff/hia_eco.toml --early $(PNR)/6_detail_place.def --out $(BUILD)/signoff_early_eco
