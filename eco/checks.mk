# ECO targets on the updated layout against the frozen one

ECO_DEF ?= $(BUILD)/eco/final.def
ECO_NETLIST ?= $(BUILD)/eco/hia_final.v
START_DEF ?= $(BUILD)/pnr/final.def
START_NETLIST ?= $(BUILD)/pnr/hia_final.v
BANNED ?= $(BUILD)/kit/banned_masters.txt
ECO_SELFTEST := $(BUILD)/eco_selftest

.PHONY: check-eco-banned check-eco-unmoved check-eco-macros report-eco-banned \
	check-eco-banned-selftest check-eco-unmoved-selftest check-eco-macros-selftest

# The layouts are not prerequisites, because make would then rebuild the frozen layout from
# its stamps. A missing layout fails the check instead.
check-eco-banned:
	@status=0; for layout in $(ECO_NETLIST) $(ECO_DEF); do \
		python3 -B eco/check_banned.py $$layout $(BANNED) || status=1; \
	done; exit $$status

check-eco-unmoved:
	python3 -B eco/check_unmoved.py $(START_DEF) $(ECO_DEF) $(BANNED)

check-eco-macros:
	python3 -B eco/check_macros.py $(START_DEF) $(ECO_DEF)

# banned instances of the frozen layout, by master
report-eco-banned:
	python3 -B eco/check_banned.py --report $(START_DEF) $(BANNED)

# Each case edits a copy of a frozen view with its edit.sed or edit.py, or takes the view as it
# is when it has no edit, and the check must fail on every item of its expected_failures.
define eco_selftest
	@set -e; mkdir -p $(ECO_SELFTEST); for case in tests/cases/eco_$(1)_*; do \
		[ -d "$$case" ] || { echo "no cases in tests/cases/eco_$(1)_*"; exit 1; }; \
		name=$$(basename $$case); bad=$(ECO_SELFTEST)/$$name$(suffix $(2)); log=$(ECO_SELFTEST)/$$name.log; \
		if [ -f $$case/edit.sed ]; then sed -f $$case/edit.sed $(2) > $$bad; \
		elif [ -f $$case/edit.py ]; then python3 $$case/edit.py $(2) > $$bad; \
		else bad=$(2); fi; \
		if [ $$bad != $(2) ] && cmp -s $(2) $$bad; then echo "$$name: the edit changed nothing"; exit 1; fi; \
		if $(3) > $$log 2>&1; then echo "$$name: the check passed a bad layout"; cat $$log; exit 1; fi; \
		while read -r item; do \
			grep -q "^FAIL $$item " $$log || { echo "$$name: no FAIL for $$item"; cat $$log; exit 1; }; \
		done < $$case/expected_failures; \
		echo "$$name: fails as expected on $$(tr '\n' ' ' < $$case/expected_failures)"; \
	done
endef

# the frozen layout against itself must pass first, so that a check that always fails is caught
define eco_control
	@mkdir -p $(ECO_SELFTEST)
	@$(1) > $(ECO_SELFTEST)/$(2).log 2>&1 || \
		{ echo "$(2): the frozen layout against itself fails"; cat $(ECO_SELFTEST)/$(2).log; exit 1; }
	@echo "$(2): passes as expected"
endef

check-eco-banned-selftest:
	$(call eco_selftest,banned,$(START_NETLIST),python3 -B eco/check_banned.py $$bad $(BANNED))

check-eco-unmoved-selftest:
	$(call eco_control,python3 -B eco/check_unmoved.py $(START_DEF) $(START_DEF) $(BANNED),eco_unmoved_frozen)
	$(call eco_selftest,unmoved,$(START_DEF),python3 -B eco/check_unmoved.py $(START_DEF) $$bad $(BANNED))

check-eco-macros-selftest:
	$(call eco_control,python3 -B eco/check_macros.py $(START_DEF) $(START_DEF),eco_macros_frozen)
	$(call eco_selftest,macros,$(START_DEF),python3 -B eco/check_macros.py $(START_DEF) $$bad)

# The 1.0 ECO's layout, rebuilt from that release's scripts (make eco-release-1-0), put all fill in
# again, so on the layouts up to release 1.3 it failed the share over all instances while its logic
# cells passed. On the layout of the clock gates it keeps 90.1% of all instances (run 44), so it is
# no bad case any more: neither make signoff nor CI runs it, and it stays for the layouts of da5e210.
ECO_RELEASE_1_0_DEF ?= $(BUILD)/eco_1_0/final.def
.PHONY: check-eco-unmoved-release-1-0
check-eco-unmoved-release-1-0:
	@mkdir -p $(ECO_SELFTEST)
	@log=$(ECO_SELFTEST)/eco_unmoved_release_1_0.log; \
	if python3 -B eco/check_unmoved.py $(START_DEF) $(ECO_RELEASE_1_0_DEF) $(BANNED) > $$log 2>&1; then \
		echo "eco_unmoved_release_1_0: the check passed the 1.0 layout"; cat $$log; exit 1; fi; \
	grep -q "^FAIL unmoved/all " $$log && grep -q "^PASS unmoved/logic " $$log || \
		{ echo "eco_unmoved_release_1_0: not the expected verdicts"; cat $$log; exit 1; }; \
	grep -E "^(fill|all) |^(PASS|FAIL)" $$log; \
	echo "eco_unmoved_release_1_0: fails as expected on unmoved/all"

# hold slack at every memory input at FF in both modes, one session for the corner
MEMORY_HOLD_LIMIT := 20
MEMORY_HOLD_CHECK = PNR_SDC=$(PNR_SDC) CHECK_HOLD_LIMIT=$(MEMORY_HOLD_LIMIT) \
	openroad -no_init -no_splash -threads 4 -exit scripts/check_memory_hold.tcl

.PHONY: check-eco-memory-hold check-eco-memory-hold-selftest
check-eco-memory-hold:
	@mkdir -p $(dir $(ECO_DEF))logs
	@log=$(dir $(ECO_DEF))logs/check_memory_hold.log; \
	PNR_DIR=$(dir $(ECO_DEF)) CHECK_DEF=$(ECO_DEF) CHECK_RULES=$(BUILD)/kit/rcx_patterns.rules \
		$(MEMORY_HOLD_CHECK) > $$log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)' $$log || { echo "FAIL no verdicts, log in $$log"; exit 1; }; \
	exit $$status

# The frozen layout, timed as signed off on the installed kit, holds less than the limit at the
# memories, so it must fail in both modes. Its figures are those of hia.
check-eco-memory-hold-selftest:
	@mkdir -p $(ECO_SELFTEST)/memory_hold_frozen
	@log=$(ECO_SELFTEST)/memory_hold_frozen.log; \
	if PNR_DIR=$(ECO_SELFTEST)/memory_hold_frozen CHECK_DEF=$(START_DEF) $(MEMORY_HOLD_CHECK) > $$log 2>&1; then \
		echo "memory_hold_frozen: the check passed the frozen layout"; exit 1; fi; \
	grep -E '^(PASS|FAIL)' $$log; \
	for item in timed/func timed/shift; do \
		grep -q "^PASS $$item " $$log || { echo "memory_hold_frozen: no PASS for $$item"; exit 1; }; done; \
	for item in hold/func hold/shift; do \
		grep -q "^FAIL $$item " $$log || { echo "memory_hold_frozen: no FAIL for $$item"; exit 1; }; done; \
	echo "memory_hold_frozen: fails as expected on hold/func hold/shift"
