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

.PHONY: eco-swap eco-repair eco-route eco-finish eco-gds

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

$(BUILD)/stamps/eco_finish.sha: $(ECO_SETTINGS) eco/finish.tcl $(ECO)/eco_3_route.odb $(ECO_SDC) FORCE
	$(content_stamp)
$(ECO)/final.def: $(BUILD)/stamps/eco_finish.sha
	$(call eco_stage,finish)
eco-finish: $(ECO)/final.def
