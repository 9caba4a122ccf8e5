# The kit-update ECO on the frozen routed layout, one laypnr session per stage

ECO := $(BUILD)/eco
KIT ?= $(BUILD)/kit
ECO_SETTINGS := $(PNR_SETTINGS) eco/settings.tcl $(KIT)/summary.txt
ECO_ENV := PNR_DIR=$(ECO) FROZEN_DIR=$(PNR) KIT_DIR=$(KIT) PNR_SDC=$(PNR_SDC) PNR_HOOKS=$(PNR_HOOKS)
ECO_SDC := $(PNR_SDC) constraints/hia_common.sdc constraints/hia_shift.sdc

define eco_stage
	@mkdir -p $(ECO)/logs
	@echo "laypnr eco/$(1).tcl, log in $(ECO)/logs/$(1).log"
	@$(ECO_ENV) /usr/bin/time -f "eco $(1): %e s, %M KB" -o $(ECO)/logs/$(1).time \
		laypnr -threads 4 -no_init -no_splash -log $(ECO)/logs/$(1).log -exit eco/$(1).tcl > /dev/null \
		|| { grep -E '^(PASS|FAIL)|ERROR|Error' $(ECO)/logs/$(1).log; exit 1; }
	@cat $(ECO)/logs/$(1).time
endef

.PHONY: eco-swap eco-repair eco-route eco-hold eco-finish eco-gds

$(BUILD)/stamps/eco_swap.sha: $(ECO_SETTINGS) eco/swap.tcl $(PNR)/9_final.odb $(ECO_SDC) FORCE
	$(content_stamp)
$(ECO)/eco_1_swap.odb: $(BUILD)/stamps/eco_swap.sha
	$(call eco_stage,swap)
eco-swap: $(ECO)/eco_1_swap.odb

$(BUILD)/stamps/eco_repair.sha: $(ECO_SETTINGS) eco/repair.tcl $(ECO)/eco_1_swap.odb $(ECO_SDC) FORCE
	$(content_stamp)
$(ECO)/eco_2_repair.odb: $(BUILD)/stamps/eco_repair.sha
	$(call eco_stage,repair)
eco-repair: $(ECO)/eco_2_repair.odb

$(BUILD)/stamps/eco_route.sha: $(ECO_SETTINGS) eco/route.tcl $(ECO)/eco_2_repair.odb $(ECO_SDC) FORCE
	$(content_stamp)
$(ECO)/eco_3_route.odb: $(BUILD)/stamps/eco_route.sha
	$(call eco_stage,route)
eco-route: $(ECO)/eco_3_route.odb

$(BUILD)/stamps/eco_hold.sha: $(ECO_SETTINGS) eco/hold.tcl $(ECO)/eco_3_route.odb $(ECO_SDC) FORCE
	$(content_stamp)
$(ECO)/eco_4_hold.odb: $(BUILD)/stamps/eco_hold.sha
	$(call eco_stage,hold)
eco-hold: $(ECO)/eco_4_hold.odb

$(BUILD)/stamps/eco_finish.sha: $(ECO_SETTINGS) eco/finish.tcl $(ECO)/eco_4_hold.odb $(ECO_SDC) FORCE
	$(content_stamp)
$(ECO)/final.def: $(BUILD)/stamps/eco_finish.sha
	$(call eco_stage,finish)
eco-finish: $(ECO)/final.def

# The ECO of release 1.0, rebuilt from that commit's own scripts on the same frozen layout and kit
# update, as a bad case of the unmoved check: it took all fill out and filled again.
ECO_RELEASE_1_0 := da5e210
ECO_1_0 := $(BUILD)/eco_1_0

.PHONY: eco-release-1-0
$(ECO_1_0)/final.def: $(PNR)/9_final.odb $(KIT)/summary.txt
	@rm -rf $(ECO_1_0) && mkdir -p $(ECO_1_0)/logs $(ECO_1_0)/src
	git archive $(ECO_RELEASE_1_0) eco flow constraints tools/pnr_hooks.tcl | tar -x -C $(ECO_1_0)/src
	@for stage in swap repair route finish; do \
		echo "laypnr eco/$$stage.tcl of $(ECO_RELEASE_1_0), log in $(ECO_1_0)/logs/$$stage.log"; \
		PNR_DIR=$(ECO_1_0) FROZEN_DIR=$(PNR) KIT_DIR=$(KIT) PNR_SDC=$(ECO_1_0)/src/constraints/hia_func.sdc \
			PNR_HOOKS=$(ECO_1_0)/src/tools/pnr_hooks.tcl laypnr -threads 4 -no_init -no_splash \
			-log $(ECO_1_0)/logs/$$stage.log -exit $(ECO_1_0)/src/eco/$$stage.tcl > /dev/null \
			|| { grep -E '^(PASS|FAIL)|ERROR|Error' $(ECO_1_0)/logs/$$stage.log; exit 1; }; \
	done
eco-release-1-0: $(ECO_1_0)/final.def
