# the level built by this make: its settings (build folder, period, kit, outline) in levels/LEVEL.mk
LEVEL ?= hia
BUILD_ROOT := build
LEVEL_SETTINGS := levels/$(LEVEL).mk
# the ring count of the level's RTL, which the project's simulations expect to read back
HIA_RINGS := 12
include $(LEVEL_SETTINGS)
export HIA_PERIOD_PS HIA_KIT_DIR HIA_MEMORY_HOLD_PS HIA_PORT_HOLD_PS HIA_KEEP_SCAN_ENABLE_SIZES HIA_CORE_ROWS
FROZEN_RTL := $(sort $(wildcard rtl/*.v))
# a level with an RTL patch (HIA_RTL_PATCH in its settings) builds a copy of the frozen RTL with it applied
ifneq ($(HIA_RTL_PATCH),)
RTL_FILES := $(addprefix $(BUILD)/,$(FROZEN_RTL))
else
RTL_FILES := $(FROZEN_RTL)
endif
MACRO_MODELS := $(sort $(wildcard macros/*.v))
THREADS ?= 4

.PHONY: all FORCE
all: synth

# a stamp file changes only when the content of its inputs does, so stages
# that depend on stamps are redone on content, not on dates
define content_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

$(BUILD)/stamps/rtl.sha: $(RTL_FILES) $(MACRO_MODELS) FORCE
	$(content_stamp)

# the level's RTL copy, made whole each time the frozen RTL or the patch changes
ifneq ($(HIA_RTL_PATCH),)
$(BUILD)/rtl/made: $(FROZEN_RTL) $(HIA_RTL_PATCH)
	@rm -rf $(BUILD)/rtl && mkdir -p $(BUILD)/rtl
	@cp $(FROZEN_RTL) $(BUILD)/rtl/
	@patch --quiet --no-backup-if-mismatch -d $(BUILD) -p0 < $(HIA_RTL_PATCH) || { echo "$(HIA_RTL_PATCH) does not apply"; exit 1; }
	@touch $@
$(RTL_FILES): $(BUILD)/rtl/made
.PHONY: rtl-copy
rtl-copy: $(BUILD)/rtl/made
endif

-include tools/*.mk
-include levels/checks.mk
-include model/model.mk
-include eco/checks.mk
-include eco/eco.mk
-include handoff/handoff.mk

# the checks of every landing, as CI runs them
.PHONY: ci
ci:
	bash scripts/ci_steps.sh

# the whole sign-off and the project's own checks on the final layout, from a clean checkout
.PHONY: signoff
signoff:
	bash scripts/signoff_steps.sh

# SLVT share of the routed netlist's standard cells (at most SLVT_LIMIT percent)
.PHONY: slvt-final slvt-final-selftest
slvt-final: $(PNR)/final.def
	@python3 scripts/count_cells.py --max-slvt-percent $(SLVT_LIMIT) $(PNR)/hia_final.v $(SLOW_LIBS) $(MACRO_LIBS) \
		> $(PNR)/reports/slvt_final.txt || { tail -n 5 $(PNR)/reports/slvt_final.txt; exit 1; }
	@grep -E "^(LVT|RVT|SLVT) " $(PNR)/reports/slvt_final.txt
	@echo "slvt-final PASS: at most $(SLVT_LIMIT)%"

# the same check on a copy of the routed netlist with every cell turned SLVT must fail
slvt-final-selftest: $(PNR)/final.def
	@mkdir -p $(PNR)/selftest
	@sed -E 's/_ASAP7_75t_(R|L) /_ASAP7_75t_SL /' $(PNR)/hia_final.v > $(PNR)/selftest/all_slvt.v
	@if python3 scripts/count_cells.py --max-slvt-percent $(SLVT_LIMIT) $(PNR)/selftest/all_slvt.v \
		$(SLOW_LIBS) $(MACRO_LIBS) > $(PNR)/selftest/all_slvt.txt 2>&1; then \
		echo "slvt-final-selftest: an all-SLVT netlist passed"; exit 1; fi
	@grep -q "SLVT is 100.0% of the cells" $(PNR)/selftest/all_slvt.txt || \
		{ echo "slvt-final-selftest: wrong failure"; tail -n 3 $(PNR)/selftest/all_slvt.txt; exit 1; }
	@echo "slvt-final-selftest PASS: an all-SLVT netlist fails"

# another level's targets from this make: make hia_fast-gds runs make LEVEL=hia_fast gds
hia_fast-%: FORCE
	$(MAKE) --no-print-directory LEVEL=hia_fast $*
hia16-%: FORCE
	$(MAKE) --no-print-directory LEVEL=hia16 $*
