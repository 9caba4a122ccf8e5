# Placement with laypnr, pictures and layout checks with openroad

PNR := $(BUILD)/pnr
PNR_NETLIST ?= $(BUILD)/synth/hia.v
PNR_SDC ?= constraints/hia_func.sdc
PNR_SETTINGS := flow/settings.tcl tools/pnr_hooks.tcl $(LEVEL_SETTINGS) $(if $(HIA_KIT_DIR),$(HIA_KIT_DIR)/summary.txt)

export FLOW_HOME ?= /opt/orfs/flow
PNR_HOOKS ?= tools/pnr_hooks.tcl
PNR_ENV := PNR_DIR=$(PNR) PNR_NETLIST=$(PNR_NETLIST) PNR_SDC=$(PNR_SDC) PNR_HOOKS=$(PNR_HOOKS)

# one laypnr session per stage, four threads, with its log, time and peak memory
define pnr_stage
	@mkdir -p $(PNR)/logs
	@echo "laypnr flow/$(1).tcl, log in $(PNR)/logs/$(1).log"
	@$(PNR_ENV) /usr/bin/time -f "$(1): %e s, %M KB" -o $(PNR)/logs/$(1).time \
		laypnr -threads 4 -no_init -no_splash -log $(PNR)/logs/$(1).log -exit flow/$(1).tcl > /dev/null \
		|| { grep -E '^(PASS|FAIL)|ERROR|Error' $(PNR)/logs/$(1).log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(PNR)/logs/$(1).log || true
	@cat $(PNR)/logs/$(1).time
endef

.PHONY: floorplan pdn scan_swap place scan_stitch detail_place report picture flow-ci \
	check-floorplan check-floorplan-selftest pnr-early pnr-times \
	cts route finish gds picture-routed check-clock check-clock-selftest pnr-slack

# stages
$(BUILD)/stamps/pnr_floorplan.sha: $(PNR_SETTINGS) flow/floorplan.tcl $(PNR_NETLIST) FORCE
	$(content_stamp)
$(PNR)/1_floorplan.odb: $(BUILD)/stamps/pnr_floorplan.sha
	$(call pnr_stage,floorplan)
floorplan: $(PNR)/1_floorplan.odb

$(BUILD)/stamps/pnr_pdn.sha: $(PNR_SETTINGS) flow/pdn.tcl $(PNR)/1_floorplan.odb FORCE
	$(content_stamp)
$(PNR)/2_pdn.odb: $(BUILD)/stamps/pnr_pdn.sha
	$(call pnr_stage,pdn)
pdn: $(PNR)/2_pdn.odb

$(BUILD)/stamps/pnr_scan_swap.sha: $(PNR_SETTINGS) flow/scan_swap.tcl $(PNR)/2_pdn.odb FORCE
	$(content_stamp)
$(PNR)/3_scan_swap.odb: $(BUILD)/stamps/pnr_scan_swap.sha
	$(call pnr_stage,scan_swap)
scan_swap: $(PNR)/3_scan_swap.odb

$(BUILD)/stamps/pnr_place.sha: $(PNR_SETTINGS) flow/place.tcl $(PNR)/3_scan_swap.odb $(PNR_SDC) FORCE
	$(content_stamp)
$(PNR)/4_place.odb: $(BUILD)/stamps/pnr_place.sha
	$(call pnr_stage,place)
place: $(PNR)/4_place.odb

$(BUILD)/stamps/pnr_scan_stitch.sha: $(PNR_SETTINGS) flow/scan_stitch.tcl $(PNR)/4_place.odb FORCE
	$(content_stamp)
$(PNR)/5_scan_stitch.odb: $(BUILD)/stamps/pnr_scan_stitch.sha
	$(call pnr_stage,scan_stitch)
scan_stitch: $(PNR)/5_scan_stitch.odb

$(BUILD)/stamps/pnr_detail_place.sha: $(PNR_SETTINGS) flow/detail_place.tcl $(PNR)/5_scan_stitch.odb $(PNR_SDC) FORCE
	$(content_stamp)
$(PNR)/6_detail_place.odb: $(BUILD)/stamps/pnr_detail_place.sha
	$(call pnr_stage,detail_place)
detail_place: $(PNR)/6_detail_place.odb

$(BUILD)/stamps/pnr_report.sha: $(PNR_SETTINGS) flow/report.tcl $(PNR)/6_detail_place.odb $(PNR_SDC) FORCE
	$(content_stamp)
$(PNR)/reports/summary.rpt: $(BUILD)/stamps/pnr_report.sha
	$(call pnr_stage,report)
report: $(PNR)/reports/summary.rpt

# clock tree, routing and the final views, timed in both modes at SS and FF from here on
PNR_STAGE_SDC := $(PNR_SDC) constraints/hia_common.sdc constraints/hia_shift.sdc

$(BUILD)/stamps/pnr_cts.sha: $(PNR_SETTINGS) flow/cts.tcl $(PNR)/6_detail_place.odb $(PNR_STAGE_SDC) FORCE
	$(content_stamp)
$(PNR)/7_cts.odb: $(BUILD)/stamps/pnr_cts.sha
	$(call pnr_stage,cts)
cts: $(PNR)/7_cts.odb

$(BUILD)/stamps/pnr_route.sha: $(PNR_SETTINGS) flow/route.tcl $(PNR)/7_cts.odb $(PNR_STAGE_SDC) FORCE
	$(content_stamp)
$(PNR)/8_route.odb: $(BUILD)/stamps/pnr_route.sha
	$(call pnr_stage,route)
route: $(PNR)/8_route.odb

$(BUILD)/stamps/pnr_finish.sha: $(PNR_SETTINGS) flow/finish.tcl $(PNR)/8_route.odb $(PNR_STAGE_SDC) FORCE
	$(content_stamp)
$(PNR)/final.def: $(BUILD)/stamps/pnr_finish.sha
	$(call pnr_stage,finish)
finish: $(PNR)/final.def

# GDS by KLayout, with a run-time copy of the platform's technology whose LEF paths are absolute,
# because the copy in the platform finds them relative to the folder of the DEF
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach tag,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	$(ASAP7_DIR)/lef/fakeregfile_128x64.lef $(ASAP7_DIR)/lef/fakeregfile_32x46.lef
GDS_CELLS := $(foreach tag,R L SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

$(PNR)/klayout.lyt: $(ASAP7_DIR)/KLayout/asap7.lyt
	@mkdir -p $(PNR)
	sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(GDS_LEFS),<lef-files>$(lef)</lef-files>)|' \
		-e 's|<base-path>.*</base-path>|<base-path>$(ASAP7_DIR)/KLayout</base-path>|' $< > $@

# the register file macros have no layout, so their cells stay empty in the GDS
$(PNR)/final.gds: $(PNR)/final.def $(PNR)/klayout.lyt flow/stream_gds.py
	GDS_ALLOW_EMPTY='fake.*' /usr/bin/time -f "gds: %e s, %M KB" -o $(PNR)/logs/gds.time \
		klayout -zz -rd tech_file=$(PNR)/klayout.lyt -rd def_file=$(PNR)/final.def \
		-rd top_cell=hia -rd cell_files="$(GDS_CELLS)" -rd out_file=$@ \
		-r flow/stream_gds.py > $(PNR)/logs/gds.log 2>&1 || { tail -20 $(PNR)/logs/gds.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(PNR)/logs/gds.log || true
	@cat $(PNR)/logs/gds.time
gds: $(PNR)/final.gds

doc/layout_routed.png: $(PNR_SETTINGS) flow/picture_routed.tcl $(PNR)/final.def
	QT_QPA_PLATFORM=offscreen PNR_DIR=$(PNR) PNR_PICTURE=$@ \
		openroad -no_init -no_splash -threads 1 -log $(PNR)/logs/picture_routed.log -exit flow/picture_routed.tcl > /dev/null
picture-routed: doc/layout_routed.png

# clock insertion delay and skew on the final layout, in one session a corner
CLOCK_CORNERS := slow fast
CLOCK_CHECK = PNR_DIR=$(PNR) PNR_SDC=$(PNR_SDC) CHECK_DEF=$(PNR)/final.def CHECK_CORNER=$$corner \
	openroad -no_init -no_splash -threads 4 -exit scripts/check_clock.tcl

check-clock: $(PNR)/final.def
	@failed=0; for corner in $(CLOCK_CORNERS); do \
		$(CLOCK_CHECK) > $(PNR)/logs/check_clock_$$corner.log 2>&1 || failed=1; \
		grep -E '^(PASS|FAIL)' $(PNR)/logs/check_clock_$$corner.log || { echo "FAIL no verdicts at $$corner"; failed=1; }; \
	done; exit $$failed

# each case sets tighter limits and must fail on the items that it names
check-clock-selftest: $(PNR)/final.def
	@set -e; for case in tests/cases/clock_*; do \
		[ -d "$$case" ] || { echo "no cases in tests/cases/clock_*"; exit 1; }; \
		name=$$(basename $$case); mkdir -p $(PNR)/selftest; \
		for corner in $(CLOCK_CORNERS); do \
			log=$(PNR)/selftest/$$name.$$corner.log; \
			if env $$(grep -v "^#" $$case/limits) $(CLOCK_CHECK) > $$log 2>&1; then \
				echo "$$name: the check passed at $$corner"; exit 1; fi; \
			while read -r item; do \
				grep -q "^FAIL $$item " $$log || { echo "$$name: no FAIL for $$item at $$corner"; cat $$log; exit 1; }; \
			done < $$case/expected_failures; \
		done; \
		echo "$$name: fails as expected on $$(tr '\n' ' ' < $$case/expected_failures)"; \
	done

# signoff's timing, electrical and clock checks on the final layout
pnr-slack: $(PNR)/final.def $(PNR)/final.gds
	signoff run signoff/$(LEVEL).toml --only slack,electrical,clocks --out $(BUILD)/signoff_slack -j 4

# committed picture of the placed block
doc/layout_placed.png: $(PNR_SETTINGS) flow/picture.tcl $(PNR)/6_detail_place.odb
	QT_QPA_PLATFORM=offscreen PNR_DIR=$(PNR) PNR_PICTURE=$@ \
		openroad -no_init -no_splash -threads 1 -log $(PNR)/logs/picture.log -exit flow/picture.tcl > /dev/null
picture: doc/layout_placed.png

pnr-times:
	@cat $(PNR)/logs/*.time

# CI: through global placement and stitching, then constraints, macros and supplies in each mode
# read_sdc only warns of objects that it can't find (STA-0349, -0350, -0363, -0366 and
# -0471 for an exception left empty), so the log is searched for them.
PNR_CI_SDC ?= constraints/hia_func.sdc constraints/hia_shift.sdc

flow-ci: $(PNR)/5_scan_stitch.odb
	@mkdir -p $(PNR)/logs; failed=0; \
	for sdc in $(PNR_CI_SDC); do \
		mode=$$(basename $$sdc .sdc); log=$(PNR)/logs/ci_checks_$$mode.log; \
		echo "constraints $$sdc"; \
		PNR_DIR=$(PNR) PNR_SDC=$$sdc /usr/bin/time -f "ci_checks $$mode: %e s, %M KB" -o $(PNR)/logs/ci_checks_$$mode.time \
			laypnr -threads 4 -no_init -no_splash -log $$log -exit flow/ci_checks.tcl > /dev/null || failed=1; \
		grep -E '^(PASS|FAIL)|^Error' $$log || { echo "FAIL no verdicts in $$log"; failed=1; }; \
		if grep -E 'STA-0(349|350|363|366|471)' $$log; then \
			echo "FAIL constraints         objects above are named in $$sdc but not found"; failed=1; \
		else echo "PASS constraints         every object named in $$sdc was found"; fi; \
		cat $(PNR)/logs/ci_checks_$$mode.time; \
	done; exit $$failed

# floorplan and scan targets on the stitched layout at global placement
check-floorplan: $(PNR)/5_scan_stitch.odb
	PNR_DIR=$(PNR) CHECK_DEF=$(PNR)/5_scan_stitch.def CHECK_CHAINS=$(PNR)/scan_chains.txt \
		openroad -no_init -no_splash -threads 1 -exit scripts/check_floorplan.tcl

# each case edits a copy of the layout and must fail on the items that it names
check-floorplan-selftest: $(PNR)/5_scan_stitch.odb
	@set -e; for case in tests/cases/floorplan_*; do \
		name=$$(basename $$case); mkdir -p $(PNR)/selftest; \
		sed -f $$case/edit.sed $(PNR)/5_scan_stitch.def > $(PNR)/selftest/$$name.def; \
		if cmp -s $(PNR)/5_scan_stitch.def $(PNR)/selftest/$$name.def; then \
			echo "$$name: the edit changed nothing"; exit 1; fi; \
		if PNR_DIR=$(PNR) CHECK_DEF=$(PNR)/selftest/$$name.def CHECK_CHAINS=$(PNR)/scan_chains.txt \
			openroad -no_init -no_splash -threads 1 -exit scripts/check_floorplan.tcl \
			> $(PNR)/selftest/$$name.log 2>&1; then \
			echo "$$name: the check passed a bad layout"; exit 1; fi; \
		while read -r item; do \
			grep -q "^FAIL $$item " $(PNR)/selftest/$$name.log || \
				{ echo "$$name: no FAIL for $$item"; cat $(PNR)/selftest/$$name.log; exit 1; }; \
		done < $$case/expected_failures; \
		echo "$$name: fails as expected on $$(tr '\n' ' ' < $$case/expected_failures)"; \
	done

# signoff's early checks on the placed, stitched layout
pnr-early: $(PNR)/6_detail_place.odb
	signoff run signoff/$(LEVEL).toml --early $(PNR)/6_detail_place.def --out $(BUILD)/signoff_early -j 4
